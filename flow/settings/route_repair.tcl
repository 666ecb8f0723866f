# TIMING REPAIR
# Repair with global-route parasitics takes the tree stage's margins. Setup
# repair stops after this many iterations. Hold repair may add 1% of the
# instances as buffers, about 3,000; on the database of commit 48355bc it took
# hold from -87.0 ps and -18.0 ns TNS to +4.6 ps with 2,683 buffers.
set route_setup_iterations 300
set route_buffer_percent 1
