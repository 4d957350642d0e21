# TREE OF FAST BUFFERS
# Port budgets count from the registers' mean late arrival, while setup takes the port register's
# early arrival and hold its late one, with no common path to credit. Derates alone thus cost each
# port path about a tenth of the tree's latency in both directions. The bank's tree of R buffers
# reached 465 to 487 ps (run r50g) and missed setup and hold on ports by up to 28 ps, so it is built
# again from SLVT buffers, which took a draw of the same floorplan to 293 to 315 ps (run r50b).
clock_tree_synthesis -max_skew $settings(max_skew) -buf_list $settings(clock_buffers) -root_buf $settings(clock_root_buffer)
