# The platform estimates clock wires at 51 ohm/um, nearly three times the M5
# that the clock routes mostly on, which makes the tree builder buffer too
# often. The tree is sized for M5 instead.
set_wire_rc -clock -layer M5
