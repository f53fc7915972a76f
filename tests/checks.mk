# Scan shift and four-state reset checks, included from the Makefile after both levels' rules

.PHONY: scan-sim-engine scan-sim-decoder xcheck

# Stitched netlists, written from each level's placed database. Point SCAN_ENGINE_NETLIST or
# SCAN_DECODER_NETLIST at a netlist of the flow's own to simulate that instead.
SCAN_ENGINE_STAGE ?= $(or $(TOP_ENGINE_STAGE),place)
SCAN_ENGINE_NETLIST ?= build/scan_sim/zipper_engine/zipper_engine.v
SCAN_DECODER_NETLIST ?= build/scan_sim/zipper_decoder/zipper_decoder.v

build/scan_sim/zipper_engine/zipper_engine.v: $(zipper_engine_$(SCAN_ENGINE_STAGE)_DONE) tests/scan/write_netlist.tcl
	SCAN_DB=build/zipper_engine/$(SCAN_ENGINE_STAGE)/$(SCAN_ENGINE_STAGE).odb SCAN_NETLIST=$@ \
	    $(OPENROAD) tests/scan/write_netlist.tcl

build/scan_sim/zipper_decoder/zipper_decoder.v: $(zipper_decoder_place_DONE) tests/scan/write_netlist.tcl
	SCAN_DB=build/zipper_decoder/place/place.odb SCAN_NETLIST=$@ $(OPENROAD) tests/scan/write_netlist.tcl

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
