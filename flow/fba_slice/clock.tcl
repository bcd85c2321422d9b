# Slice clock tree settings

# Price clock wires on M5, where the trunks are routed, rather than at the platform's mean value
set_wire_rc -clock -layer M5

# Build from strong LVT buffers, and bound the skew so that the builder does not spend it on timing;
# the level's share of the insertion budget is 210 ps
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 0.030
