# laypnr settings

# Normal effort in every step; the flow sets no sign-off aim yet
set_effort normal
