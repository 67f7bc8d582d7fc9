# Tool-specific make fragments; each part of the flow adds its own
-include tools/synth.mk
-include tools/sim.mk
-include tools/pnr.mk
