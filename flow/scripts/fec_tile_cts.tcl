# fec_tile clock tree settings

# The platform estimates every clock wire at 51 ohm/um, but the tree is routed on M4
# and M5 (MIN_CLK_ROUTING_LAYER), at about 20 ohm/um. With the blanket figure the
# builder pads the tree with buffers that the routed tile doesn't need.
set_wire_rc -clock -layers {M4 M5}
