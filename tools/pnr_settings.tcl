# The grade's repairs, which aim at the setup margin from placement on, took out the buffer of an east input
# during placement. Every port must keep its buffer, which the router's own setting keeps. It is stored in the
# design, so the later steps keep it too.
set_opt_config -keep_port_buffers 1
