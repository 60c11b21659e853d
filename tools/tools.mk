# Tool-specific make rules, included by the top Makefile.
include tools/synth.mk
include tools/eqcheck.mk
include tools/poppy.mk

.PHONY: equivalence-synth equivalence-route
equivalence-synth: eqcheck-synth
equivalence-route: eqcheck-route
include tools/eco.mk

# Stepping B: the ECO on the routed base database, proved against the patched RTL.
.PHONY: stepping-b equivalence-eco
equivalence-eco: eqcheck-eco
stepping-b: eco-layout eqcheck-eco
