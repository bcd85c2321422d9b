# Slice placement guide

# No register is placed ahead of global placement at this level.
