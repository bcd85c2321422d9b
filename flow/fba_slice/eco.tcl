# Slice ECO

# No ECO is applied to this level.
