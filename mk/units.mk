# Cells per unit

# The Makefile brings in the platform settings. Included alone, this file reads them itself.
ifndef SYNTH_DONT_USE
include flow/common/platform.mk
endif

# Synthesize both levels with every module kept and compare with the flat netlists
# The flat netlists are read and never rebuilt here, so run synth-dpdc_chan and synth-dpdc_top first.
.PHONY: synth-units
synth-units:
	@scripts/synth_units.sh
