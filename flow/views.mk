# HAND-OFF VIEWS
# GDS, abstract LEF, gate netlist without fill, SPEF and Liberty at each corner, and the SDC of
# each mode, collected in $(BUILD)/views.
.PHONY: views
VIEWS := $(BUILD)/views

$(VIEWS)/$(DESIGN)_%.lib: $(BUILD)/final.odb flow/timing_model.tcl
	@mkdir -p $(VIEWS)
	VIEW_CORNER=$* $(OPENROAD) flow/timing_model.tcl 2>&1 | tee $(LOGS)/timing_model_$*.log

views: $(BUILD)/final.gds $(VIEWS)/$(DESIGN)_slow.lib $(VIEWS)/$(DESIGN)_fast.lib
	cp $(BUILD)/final.gds $(VIEWS)/$(DESIGN).gds
	cp $(BUILD)/final.lef $(VIEWS)/$(DESIGN).lef
	cp $(BUILD)/final_logic.v $(VIEWS)/$(DESIGN).v
	cp $(BUILD)/final_slow.spef $(VIEWS)/$(DESIGN)_slow.spef
	cp $(BUILD)/final_fast.spef $(VIEWS)/$(DESIGN)_fast.spef
	cp constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc $(VIEWS)/
	ls -l $(VIEWS)
