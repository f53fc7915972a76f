# Top level build, included from the Makefile after the engine's rules

.PHONY: top-views top-synth top-scan top-floorplan top-pdn top-gpl top-place top-report top-grt top-image top-early

# Engine views for the top, from the engine's placed database
# Pass TOP_ENGINE_DONE= to take the engine database as it stands, without rebuilding the engine.
TOP_ENGINE_STAGE ?= place
TOP_ENGINE_DONE ?= $(zipper_engine_$(TOP_ENGINE_STAGE)_DONE)
TOP_VIEWS_FILES := flow/zipper_decoder/engine_views.tcl flow/common/open.tcl flow/zipper_engine/setup.tcl \
	constraints/zipper_engine_func.sdc /opt/signoff/sdc.tcl
TOP_VIEWS_DONE := build/zipper_decoder/views/done.$(call hash,$(TOP_VIEWS_FILES),$(TOP_ENGINE_DONE) $(TOP_ENGINE_STAGE) $(THREADS))

# Write each corner's view in a session of its own, so that no view takes another corner's delays
$(TOP_VIEWS_DONE): | $(TOP_ENGINE_DONE)
	@rm -rf build/zipper_decoder/views
	@mkdir -p build/zipper_decoder/views
	@echo "make: zipper_decoder views"
	@start=$$(date +%s); \
	for corner in slow fast typical; do \
	    FLOW_DESIGN=zipper_engine FLOW_CORNER=$$corner FLOW_ENGINE_STAGE=$(TOP_ENGINE_STAGE) \
	        $(OPENROAD) flow/zipper_decoder/engine_views.tcl 2>&1 | tee build/zipper_decoder/views/$$corner.log || exit 1; \
	done; \
	echo "views $$(( $$(date +%s) - start )) s on 1 thread" | tee build/zipper_decoder/views/time.rpt
	@touch $@

# Stages, with the engine views ahead of synthesis
TOP_RTL := $(sort $(wildcard rtl/top/*.sv rtl/common/*.sv))
zipper_decoder_SETUP := flow/zipper_decoder/setup.tcl flow/common/open.tcl
zipper_decoder_SDC := constraints/zipper_decoder_func.sdc constraints/zipper_decoder_shift.sdc /opt/signoff/sdc.tcl
$(eval $(call stage,zipper_decoder,synth,$(TOP_VIEWS_DONE),$(TOP_RTL) flow/common/synth.tcl flow/zipper_decoder/setup.tcl,$(YOSYS) -c flow/common/synth.tcl))
$(eval $(call stage,zipper_decoder,scan,$(zipper_decoder_synth_DONE),flow/common/scan.tcl $(zipper_decoder_SETUP),$(OPENROAD) flow/common/scan.tcl))
$(eval $(call stage,zipper_decoder,floorplan,$(zipper_decoder_scan_DONE),flow/common/floorplan.tcl flow/zipper_decoder/floorplan.tcl $(zipper_decoder_SETUP),$(OPENROAD) flow/common/floorplan.tcl))
$(eval $(call stage,zipper_decoder,pdn,$(zipper_decoder_floorplan_DONE),flow/common/pdn.tcl flow/zipper_decoder/pdn.tcl $(zipper_decoder_SETUP),$(OPENROAD) flow/common/pdn.tcl))
$(eval $(call stage,zipper_decoder,gpl,$(zipper_decoder_pdn_DONE),flow/common/gpl.tcl flow/common/stitch.tcl flow/common/checks.tcl $(zipper_decoder_SETUP) $(zipper_decoder_SDC),$(OPENROAD) flow/common/gpl.tcl))
$(eval $(call stage,zipper_decoder,place,$(zipper_decoder_gpl_DONE),flow/common/place.tcl $(zipper_decoder_SETUP) $(zipper_decoder_SDC),$(OPENROAD) flow/common/place.tcl))
$(eval $(call stage,zipper_decoder,report,$(zipper_decoder_place_DONE),flow/common/report.tcl flow/common/checks.tcl $(zipper_decoder_SETUP) $(zipper_decoder_SDC),$(OPENROAD) flow/common/report.tcl))
$(eval $(call stage,zipper_decoder,grt,$(zipper_decoder_place_DONE),flow/zipper_decoder/grt.tcl $(zipper_decoder_SETUP) $(zipper_decoder_SDC),$(OPENROAD) flow/zipper_decoder/grt.tcl))

top-views: $(TOP_VIEWS_DONE)
top-synth: $(zipper_decoder_synth_DONE)
top-scan: $(zipper_decoder_scan_DONE)
top-floorplan: $(zipper_decoder_floorplan_DONE)
top-pdn: $(zipper_decoder_pdn_DONE)
top-gpl: $(zipper_decoder_gpl_DONE)
top-place: $(zipper_decoder_place_DONE)
top-report: $(zipper_decoder_report_DONE)
top-grt: $(zipper_decoder_grt_DONE)

# Picture of the routed south-west corner and the whole top
build/zipper_decoder/grt/top.png: $(zipper_decoder_grt_DONE) flow/zipper_decoder/image.tcl
	FLOW_DESIGN=zipper_decoder QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -gui flow/zipper_decoder/image.tcl

top-image: build/zipper_decoder/grt/top.png

# Early sign-off of the top's constraints on its placed database
top-early: $(zipper_decoder_place_DONE)
	signoff run signoff/zipper_decoder.toml --early build/zipper_decoder/place/place.odb
