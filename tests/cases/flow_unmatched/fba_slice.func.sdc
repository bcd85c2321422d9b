# Slice constraints with a query that matches nothing

# Slice constraints as committed
source constraints/fba_slice.func.sdc

# Load a port that the slice does not have; the name is wrong on purpose
set_load 4 [get_ports bo_strobe]
