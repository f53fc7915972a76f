# Scan shift and four-state reset checks, included from the Makefile after both levels' rules

.PHONY: scan-sim-engine scan-sim-decoder xcheck

# Stitched netlists, written from each level's final database, the one that is handed off, with its
# hold cells and clock swaps. SCAN_ENGINE_STAGE and SCAN_DECODER_STAGE name another stage, and
# SCAN_ENGINE_NETLIST or SCAN_DECODER_NETLIST a netlist of the flow's own to simulate instead.
SCAN_ENGINE_STAGE ?= $(or $(TOP_ENGINE_STAGE),final)
SCAN_DECODER_STAGE ?= final
SCAN_ENGINE_NETLIST ?= build/scan_sim/zipper_engine/zipper_engine.v
SCAN_DECODER_NETLIST ?= build/scan_sim/zipper_decoder/zipper_decoder.v

build/scan_sim/zipper_engine/zipper_engine.v: $(zipper_engine_$(SCAN_ENGINE_STAGE)_DONE) tests/scan/write_netlist.tcl
	SCAN_DB=build/zipper_engine/$(SCAN_ENGINE_STAGE)/$(SCAN_ENGINE_STAGE).odb SCAN_NETLIST=$@ \
	    $(OPENROAD) tests/scan/write_netlist.tcl

build/scan_sim/zipper_decoder/zipper_decoder.v: $(zipper_decoder_$(SCAN_DECODER_STAGE)_DONE) tests/scan/write_netlist.tcl
	SCAN_DB=build/zipper_decoder/$(SCAN_DECODER_STAGE)/$(SCAN_DECODER_STAGE).odb SCAN_NETLIST=$@ \
	    $(OPENROAD) tests/scan/write_netlist.tcl

# Shift every chain of the engine
scan-sim-engine: $(SCAN_ENGINE_NETLIST)
	python3 tests/scan/scan_sim.py --level zipper_engine --work build/scan_sim/zipper_engine \
	    --netlist $(SCAN_ENGINE_NETLIST) \
	    --report zipper_engine=build/zipper_engine/gpl/scan_chains.rpt

# Shift every chain of the top, through the engines' own netlists
scan-sim-decoder: $(SCAN_DECODER_NETLIST) $(SCAN_ENGINE_NETLIST)
	python3 tests/scan/scan_sim.py --level zipper_decoder --work build/scan_sim/zipper_decoder \
	    --netlist $(SCAN_DECODER_NETLIST) --netlist $(SCAN_ENGINE_NETLIST) \
	    --report zipper_decoder=build/zipper_decoder/gpl/scan_chains.rpt \
	    --report zipper_engine=build/zipper_engine/gpl/scan_chains.rpt

# Release each level from reset out of an unknown state
xcheck:
	tests/xcheck/xcheck.sh zipper_engine zipper_decoder
