# =============================================================================
# post_load.tcl    Router settings for every stage
# =============================================================================

# The repairs take out port buffers that do not pay in slack, which leaves
# a port on logic. Sign-off wants a buffer at every switching port.
set_opt_config -keep_port_buffers 1
