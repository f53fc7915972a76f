# Top level build, included from the Makefile after the engine's rules

.PHONY: top-views top-synth top-scan top-floorplan top-pdn top-gpl top-place top-report top-cts top-grt top-route top-eco \
	top-final top-image top-early

# Engine views for the top. By default they are the routed engine's own views. With
# TOP_ENGINE_STAGE=place they are estimates written from the placed engine, so that CI can take the
# top through its floorplan without routing the engine. Pass TOP_ENGINE_DONE= to take the engine
# as it stands, without rebuilding it, and TOP_ENGINE_VIEWS to take views from another folder.
TOP_ENGINE_STAGE ?= final
TOP_ENGINE_VIEWS ?= build/zipper_engine/views
ifeq ($(TOP_ENGINE_STAGE),final)
TOP_ENGINE_DONE ?= $(ENGINE_VIEWS_DONE)
TOP_VIEWS_FILES := $(wildcard $(TOP_ENGINE_VIEWS)/zipper_engine*.lib $(TOP_ENGINE_VIEWS)/zipper_engine.lef)
else
TOP_ENGINE_DONE ?= $(zipper_engine_$(TOP_ENGINE_STAGE)_DONE)
TOP_VIEWS_FILES := flow/zipper_decoder/engine_views.tcl flow/common/open.tcl flow/zipper_engine/setup.tcl \
	constraints/zipper_engine_func.sdc /opt/signoff/sdc.tcl
endif
TOP_VIEWS_DONE := build/zipper_decoder/views/done.$(call hash,$(TOP_VIEWS_FILES),$(TOP_ENGINE_DONE) $(TOP_ENGINE_STAGE) $(TOP_ENGINE_VIEWS) $(THREADS))

# Write each corner's view in a session of its own, so that no view takes another corner's delays
$(TOP_VIEWS_DONE): | $(TOP_ENGINE_DONE)
	@rm -rf build/zipper_decoder/views
	@mkdir -p build/zipper_decoder/views
	@echo "make: zipper_decoder views from the engine's $(TOP_ENGINE_STAGE) stage"
ifeq ($(TOP_ENGINE_STAGE),final)
	cp $(TOP_ENGINE_VIEWS)/zipper_engine.lef $(TOP_ENGINE_VIEWS)/zipper_engine.gds \
	    $(TOP_ENGINE_VIEWS)/zipper_engine_{slow,fast,typical}.lib build/zipper_decoder/views/
	cp $(TOP_ENGINE_VIEWS)/../final/final.rpt build/zipper_decoder/views/zipper_engine.rpt
else
	@start=$$(date +%s); \
	for corner in slow fast typical; do \
	    FLOW_DESIGN=zipper_engine FLOW_CORNER=$$corner FLOW_ENGINE_STAGE=$(TOP_ENGINE_STAGE) \
	        $(OPENROAD) flow/zipper_decoder/engine_views.tcl 2>&1 | tee build/zipper_decoder/views/$$corner.log || exit 1; \
	done; \
	echo "views $$(( $$(date +%s) - start )) s on 1 thread" | tee build/zipper_decoder/views/time.rpt
endif
	@touch $@

# Stages, with the engine views ahead of synthesis
TOP_RTL := $(sort $(wildcard rtl/top/*.sv rtl/common/*.sv))
zipper_decoder_SETUP := flow/zipper_decoder/setup.tcl flow/common/open.tcl
zipper_decoder_SDC := constraints/zipper_decoder_func.sdc constraints/zipper_decoder_shift.sdc /opt/signoff/sdc.tcl
$(eval $(call stage,zipper_decoder,synth,$(TOP_VIEWS_DONE) $(zipper_decoder_TECH_DONE),$(TOP_RTL) flow/common/synth.tcl flow/zipper_decoder/setup.tcl,$(YOSYS) -c flow/common/synth.tcl))
$(eval $(call stage,zipper_decoder,scan,$(zipper_decoder_synth_DONE),flow/common/scan.tcl $(zipper_decoder_SETUP),$(OPENROAD) flow/common/scan.tcl))
$(eval $(call stage,zipper_decoder,floorplan,$(zipper_decoder_scan_DONE),flow/common/floorplan.tcl flow/zipper_decoder/floorplan.tcl $(zipper_decoder_SETUP),$(OPENROAD) flow/common/floorplan.tcl))
$(eval $(call stage,zipper_decoder,pdn,$(zipper_decoder_floorplan_DONE),flow/common/pdn.tcl flow/zipper_decoder/pdn.tcl $(zipper_decoder_SETUP),$(OPENROAD) flow/common/pdn.tcl))
$(eval $(call stage,zipper_decoder,gpl,$(zipper_decoder_pdn_DONE),flow/common/gpl.tcl flow/common/stitch.tcl flow/common/checks.tcl $(zipper_decoder_SETUP) $(zipper_decoder_SDC),$(OPENROAD) flow/common/gpl.tcl))
$(eval $(call stage,zipper_decoder,place,$(zipper_decoder_gpl_DONE),flow/common/place.tcl flow/zipper_decoder/place.tcl $(zipper_decoder_SETUP) $(zipper_decoder_SDC),$(OPENROAD) flow/common/place.tcl))
$(eval $(call stage,zipper_decoder,report,$(zipper_decoder_place_DONE),flow/common/report.tcl flow/common/checks.tcl $(zipper_decoder_SETUP) $(zipper_decoder_SDC),$(OPENROAD) flow/common/report.tcl))
TOP_BACK := flow/common/backend.tcl $(zipper_decoder_SETUP) $(zipper_decoder_SDC)
$(eval $(call stage,zipper_decoder,cts,$(zipper_decoder_place_DONE),flow/common/cts.tcl flow/zipper_decoder/clock.tcl $(TOP_BACK),$(OPENROAD) flow/common/cts.tcl))
$(eval $(call stage,zipper_decoder,grt,$(zipper_decoder_cts_DONE),flow/common/grt.tcl $(TOP_BACK),$(OPENROAD) flow/common/grt.tcl))
$(eval $(call stage,zipper_decoder,route,$(zipper_decoder_grt_DONE),flow/common/route.tcl flow/common/strips.tcl $(TOP_BACK),$(OPENROAD) flow/common/route.tcl))
$(eval $(call stage,zipper_decoder,eco,$(zipper_decoder_route_DONE),flow/common/eco.tcl flow/zipper_decoder/eco.tcl flow/common/strips.tcl $(TOP_BACK),$(OPENROAD) flow/common/eco.tcl))
$(eval $(call stage,zipper_decoder,final,$(zipper_decoder_eco_DONE),flow/common/finish.tcl $(TOP_BACK),$(OPENROAD) flow/common/finish.tcl))

top-views: $(TOP_VIEWS_DONE)
top-synth: $(zipper_decoder_synth_DONE)
top-scan: $(zipper_decoder_scan_DONE)
top-floorplan: $(zipper_decoder_floorplan_DONE)
top-pdn: $(zipper_decoder_pdn_DONE)
top-gpl: $(zipper_decoder_gpl_DONE)
top-place: $(zipper_decoder_place_DONE)
top-report: $(zipper_decoder_report_DONE)
top-cts: $(zipper_decoder_cts_DONE)
top-grt: $(zipper_decoder_grt_DONE)
top-route: $(zipper_decoder_route_DONE)
top-eco: $(zipper_decoder_eco_DONE)
top-final: $(zipper_decoder_final_DONE)

# Picture of the routed south-west corner and the whole top
build/zipper_decoder/grt/top.png: $(zipper_decoder_grt_DONE) flow/zipper_decoder/image.tcl
	FLOW_DESIGN=zipper_decoder QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -gui flow/zipper_decoder/image.tcl

top-image: build/zipper_decoder/grt/top.png

# Early sign-off of the top's constraints on its placed database
top-early: $(zipper_decoder_place_DONE)
	signoff run signoff/zipper_decoder.toml --early build/zipper_decoder/place/place.odb

# Sign-off's supply feed points under the bumps, from the top's power grid. The table is
# committed, so run this after any change to the top's M9 straps.
.PHONY: bump-sources
bump-sources: $(zipper_decoder_pdn_DONE)
	openroad -no_init -no_splash -exit scripts/bump_sources.tcl
