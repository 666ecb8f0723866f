# TIMING REPAIR
# Repair with global-route parasitics takes the tree stage's margins. Setup
# repair stops after this many iterations. Hold repair may add 1% of the
# instances as buffers: in a trial on the same database, 1,000 buffers took hold
# TNS with the 10 ps margin from -18.0 ns to -0.24 ns, and the next 1,600 changed
# nothing.
set route_setup_iterations 300
set route_buffer_percent 1
