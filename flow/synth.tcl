# KEPT REGISTERS
# Flat synthesis merges equal registers, and a keep on the wire does not stop
# it. The replicated control registers are marked (* keep *) in the RTL, so
# the keep is copied to the flops that drive those wires.
yosys proc
yosys select -set kept w:* a:keep %i %ci1 t:*dff* %i
yosys setattr -set keep 1 @kept
yosys tee -o $::env(REPORTS_DIR)/synth_kept.txt select -count @kept
