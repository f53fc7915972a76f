# Engine back end, included from the Makefile after the level definitions

.PHONY: engine-cts engine-grt engine-route engine-eco engine-final engine-views

ENGINE_BACK := flow/common/backend.tcl flow/common/open.tcl flow/zipper_engine/setup.tcl $(zipper_engine_SDC)

# Stages after placement; the ECO sits on the routed database ahead of fill
$(eval $(call stage,zipper_engine,cts,$(zipper_engine_place_DONE),flow/common/cts.tcl flow/zipper_engine/clock.tcl $(ENGINE_BACK),$(OPENROAD) flow/common/cts.tcl))
$(eval $(call stage,zipper_engine,grt,$(zipper_engine_cts_DONE),flow/common/grt.tcl $(ENGINE_BACK),$(OPENROAD) flow/common/grt.tcl))
$(eval $(call stage,zipper_engine,route,$(zipper_engine_grt_DONE),flow/common/route.tcl flow/common/strips.tcl $(ENGINE_BACK),$(OPENROAD) flow/common/route.tcl))
$(eval $(call stage,zipper_engine,eco,$(zipper_engine_route_DONE),flow/common/eco.tcl flow/common/strips.tcl $(ENGINE_BACK),$(OPENROAD) flow/common/eco.tcl))
$(eval $(call stage,zipper_engine,final,$(zipper_engine_eco_DONE),flow/common/finish.tcl $(ENGINE_BACK),$(OPENROAD) flow/common/finish.tcl))

# Views for the top, each corner in a session of its own so that no view takes another
# corner's delays
ENGINE_VIEWS_FILES := flow/common/views.tcl $(ENGINE_BACK)
ENGINE_VIEWS_DONE := build/zipper_engine/views/done.$(call hash,$(ENGINE_VIEWS_FILES),$(zipper_engine_final_DONE) $(THREADS))

$(ENGINE_VIEWS_DONE): | $(zipper_engine_final_DONE)
	@rm -rf build/zipper_engine/views
	@mkdir -p build/zipper_engine/views
	@echo "make: zipper_engine views"
	@start=$$(date +%s); \
	for corner in slow fast typical; do \
	    FLOW_DESIGN=zipper_engine FLOW_CORNER=$$corner \
	        $(OPENROAD) flow/common/views.tcl 2>&1 | tee build/zipper_engine/views/$$corner.log || exit 1; \
	done; \
	echo "views $$(( $$(date +%s) - start )) s on $(THREADS) threads" | tee build/zipper_engine/views/time.rpt
	@touch $@

engine-cts: $(zipper_engine_cts_DONE)
engine-grt: $(zipper_engine_grt_DONE)
engine-route: $(zipper_engine_route_DONE)
engine-eco: $(zipper_engine_eco_DONE)
engine-final: $(zipper_engine_final_DONE)
engine-views: $(ENGINE_VIEWS_DONE)
