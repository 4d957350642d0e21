# CLOCK TREE
# The bank's control and load pins each feed registers up to 200 um away, and its bus outputs are
# placed from registers spread along the bank, while the port buffers are kept from resizing. A
# BUFx2 there left the ports 17 ps short on setup and 41 outputs over the slew limit (run r50e).
set settings(port_buffer)    BUFx6f_ASAP7_75t_R
set settings(clock_buffers)  {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set settings(clock_root_buffer) BUFx24_ASAP7_75t_SL
