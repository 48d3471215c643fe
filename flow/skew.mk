# SKEW SCHEDULE
# make skew-schedule SKEW_RUN=name writes the schedule of the final database, one OpenROAD
# session a corner, to doc/skew_schedule.rst. The run name goes into the file with the database.
# make port-clock-arrival gives the mean clock arrival that the port budgets count from.
SKEW_RUN      ?=
SKEW_WORK     ?= $(BUILD)/skew
SKEW_SCHEDULE ?= doc/skew_schedule.rst
SKEW_THREADS  ?= 2
SKEW_SDC      := $(firstword $(FUNC_SDC)) constraints/$(DESIGN)_func_case.sdc
# Planned clk_core register latency, ns at the slow and the fast corner.
SKEW_REGISTER_LATENCY := 2.0 0.96

skew_libs = $(if $(filter slow,$(1)),$(SLOW_LIBS),$(FAST_LIBS))

.PHONY: skew-schedule port-clock-arrival

$(SKEW_WORK)/skew_%.json: $(BUILD)/final.odb $(BUILD)/final_%.spef scripts/skew_schedule.tcl $(SKEW_SDC)
	@mkdir -p $(SKEW_WORK)
	SKEW_DB=$< SKEW_CORNER=$* SKEW_LIBS="$(call skew_libs,$*)" SKEW_SDC="$(SKEW_SDC)" \
	  SKEW_SPEF=$(BUILD)/final_$*.spef SKEW_OUT=$@ \
	  openroad -exit -no_init -threads $(SKEW_THREADS) scripts/skew_schedule.tcl 2>&1 | tee $(SKEW_WORK)/skew_$*.log

skew-schedule: $(SKEW_WORK)/skew_slow.json $(SKEW_WORK)/skew_fast.json scripts/skew_schedule.py
	$(PYTHON) scripts/skew_schedule.py --slow $(SKEW_WORK)/skew_slow.json --fast $(SKEW_WORK)/skew_fast.json \
	  --run "$(SKEW_RUN)" --db $(BUILD)/final.odb --spef-slow $(BUILD)/final_slow.spef \
	  --spef-fast $(BUILD)/final_fast.spef --sdc $(SKEW_SDC) --lead "$(SRAM_CLOCK_LEAD)" --lag $(SMP_CLOCK_LAG) \
	  --register-latency "$(SKEW_REGISTER_LATENCY)" --out $(SKEW_SCHEDULE)

$(SKEW_WORK)/port_clock_arrival_%.txt: $(BUILD)/final.odb $(BUILD)/final_%.spef scripts/port_clock_arrival.tcl $(SKEW_SDC)
	@mkdir -p $(SKEW_WORK)
	ARRIVAL_DB=$< ARRIVAL_CORNER=$* ARRIVAL_LIBS="$(call skew_libs,$*)" ARRIVAL_SDC="$(SKEW_SDC)" \
	  ARRIVAL_SPEF=$(BUILD)/final_$*.spef ARRIVAL_REPORT=$@ \
	  openroad -exit -no_init -threads $(SKEW_THREADS) scripts/port_clock_arrival.tcl 2>&1 | tee $(SKEW_WORK)/port_clock_arrival_$*.log

port-clock-arrival: $(SKEW_WORK)/port_clock_arrival_slow.txt $(SKEW_WORK)/port_clock_arrival_fast.txt
	cat $^
