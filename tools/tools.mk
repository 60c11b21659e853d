# Tool-specific make rules, included by the top Makefile.
include tools/synth.mk
include tools/eqcheck.mk
include tools/poppy.mk

.PHONY: equivalence-synth equivalence-route
equivalence-synth: eqcheck-synth
equivalence-route: eqcheck-route
