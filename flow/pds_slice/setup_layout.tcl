# pds_slice settings for the clock tree, routing and finishing

# Clock tree
# Trunks route on M6 and M7 only, and their estimates use M6.
set trunk_layers {M6 M7}
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_cluster_size 16
set cts_cluster_diameter 20
set macro_clock_buffer BUFx8_ASAP7_75t_L

# Timing repair
# Margins in ps. The fakeram inputs need about 50 ps of hold, so the hold
# repair gets room for buffers there.
set setup_margin 5
set hold_margin 10
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*}
set hold_buffer BUFx2_ASAP7_75t_L

# Routing
set route_adjustment 0.25
set fill_masters {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
