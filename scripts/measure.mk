MEASURE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
MEASURE_WORK := $(MEASURE_ROOT)/build/measure
MEASURE_OPENROAD = openroad -exit -no_splash -threads 2
MEASURE_STA = sta -no_init -no_splash -exit -threads 2
MEASURE_PYTHON = python3

# sign-off outputs and final databases of each level
PORT_SIGNOFF ?= $(MEASURE_ROOT)/build/signoff/ipg_port
TOP_SIGNOFF ?= $(MEASURE_ROOT)/build/signoff/ipg_top
MEASURE_PORT_DB ?= $(MEASURE_ROOT)/build/ipg_port/final.odb
MEASURE_PORT_FLOORPLAN_DB ?= $(MEASURE_ROOT)/build/ipg_port/results/asap7/ipg_port/base/2_floorplan.odb
MEASURE_TOP_DB ?= $(MEASURE_ROOT)/build/ipg_top/final.odb

.PHONY: flat-timing ir-split instances utilization clock-skew read-path measure-selftest

# flat timing
# Both levels' final netlists, each partition copy with its own SPEF read
# under its instance path, one mode and corner a session.
FLAT_WORK := $(MEASURE_WORK)/flat
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
FLAT_SETUP_MARGIN ?= 0
FLAT_HOLD_MARGIN ?= 0
FLAT_TOP_NETLIST ?= $(TOP_SIGNOFF)/layout/final.v
FLAT_PORT_NETLIST ?= $(PORT_SIGNOFF)/layout/final.v
FLAT_TOP_SPEF_slow ?= $(TOP_SIGNOFF)/parasitics/SS.spef
FLAT_TOP_SPEF_fast ?= $(TOP_SIGNOFF)/parasitics/FF.spef
FLAT_PORT_SPEF_slow ?= $(PORT_SIGNOFF)/parasitics/SS.spef
FLAT_PORT_SPEF_fast ?= $(PORT_SIGNOFF)/parasitics/FF.spef

MEASURE_LIB_DIR ?= $(MEASURE_ROOT)/build/kit/asap7/lib/NLDM
MEASURE_VTS = RVT LVT SLVT
FLAT_SEQ_LIBS = $(foreach corner,SS FF,$(foreach vt,$(MEASURE_VTS), \
	$(MEASURE_WORK)/liberty/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
flat_libs = $(foreach vt,$(MEASURE_VTS),$(addprefix $(MEASURE_LIB_DIR)/asap7sc7p5t_, \
	AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
	$(MEASURE_WORK)/liberty/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
	$(MEASURE_LIB_DIR)/fakeregfile_64x64.lib $(MEASURE_LIB_DIR)/fakeram7_256x34.lib
FLAT_LIBS_slow = $(call flat_libs,SS)
FLAT_LIBS_fast = $(call flat_libs,FF)

# OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1,
# and shift mode holds SE at 1. The run-time copies of the flop libraries
# drop the when condition of the clock gates' arcs, so that the registers
# behind them stay timed.
ICG_WHEN = when : "(ENA) + (!ENA \* SE)";

$(MEASURE_WORK)/liberty/%.lib: $(MEASURE_LIB_DIR)/%.lib
	@mkdir -p $(@D)
	grep -q '$(ICG_WHEN)' $<
	sed 's/^\( *\)$(ICG_WHEN)$$/\1/' $< > $@.part
	! grep -q '$(ICG_WHEN)' $@.part
	mv $@.part $@

# Each session's log ends with the timer's exit status, and the check reads
# the whole log. Every session runs before the target fails.
define flat_session
	cd $(MEASURE_ROOT) && FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS='$(FLAT_LIBS_$(2))' \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PORT_NETLIST=$(FLAT_PORT_NETLIST) \
	  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(2)) FLAT_PORT_SPEF=$(FLAT_PORT_SPEF_$(2)) \
	  FLAT_SDC=$(MEASURE_ROOT)/constraints/ipg_top_$(1).sdc FLAT_PATHS=$(FLAT_WORK)/$(1)_$(2)_paths.rpt \
	  $(MEASURE_STA) $(MEASURE_ROOT)/scripts/flat_timing.tcl > $(FLAT_WORK)/$(1)_$(2).log 2>&1; \
	echo "flat: exit $$?" >> $(FLAT_WORK)/$(1)_$(2).log; \
	$(MEASURE_PYTHON) $(MEASURE_ROOT)/scripts/flat_timing_check.py $(FLAT_WORK)/$(1)_$(2).log \
	  --mode $(1) --corner $(2) --setup-margin $(FLAT_SETUP_MARGIN) --hold-margin $(FLAT_HOLD_MARGIN) || status=1;
endef

flat-timing: $(FLAT_SEQ_LIBS)
	@mkdir -p $(FLAT_WORK)
	@status=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_session,$(mode),$(corner)))) \
	exit $$status

# static IR drop, as each level's sign-off reports it
IR_PORT_REPORT ?= $(PORT_SIGNOFF)/report.json
IR_TOP_REPORT ?= $(TOP_SIGNOFF)/report.json

ir-split:
	$(MEASURE_PYTHON) $(MEASURE_ROOT)/scripts/ir_split.py $(IR_PORT_REPORT) $(IR_TOP_REPORT)

# size and floorplan of the final databases
instances:
	MEASURE_PORT_DB=$(MEASURE_PORT_DB) MEASURE_TOP_DB=$(MEASURE_TOP_DB) \
	$(MEASURE_OPENROAD) $(MEASURE_ROOT)/scripts/count_instances.tcl

# points that the partition's utilization at the floorplan may lie off target
MEASURE_UTILIZATION_TOLERANCE ?= 1.0

utilization:
	MEASURE_PORT_DB=$(MEASURE_PORT_DB) MEASURE_PORT_FLOORPLAN_DB=$(MEASURE_PORT_FLOORPLAN_DB) \
	MEASURE_TOP_DB=$(MEASURE_TOP_DB) MEASURE_UTILIZATION_TOLERANCE=$(MEASURE_UTILIZATION_TOLERANCE) \
	$(MEASURE_OPENROAD) $(MEASURE_ROOT)/scripts/measure_utilization.tcl

# clock skew at the port registers
# The project's own target of 30 ps from the mean, on the clock reports that
# port-final writes for each corner of the signed-off database.
CLOCK_SKEW_LOGS ?= $(foreach corner,slow fast typical, \
	$(call PORT_VARIANT_DIR,logs,$(PORT_FINAL_VARIANT))/clock_6_final_$(corner).log)

clock-skew:
	$(MEASURE_PYTHON) $(MEASURE_ROOT)/scripts/clock_skew_check.py $(CLOCK_SKEW_LOGS)

# bad inputs
# Each run must fail and print the lines given, or the measurement is
# broken. The flat timing cases break a copy of the log of the last
# flat-timing run at the slow corner in func mode, and the IR cases copies of
# the two sign-off reports.
MEASURE_SELFTEST := $(MEASURE_WORK)/selftest
MEASURE_BREAK = $(MEASURE_PYTHON) $(MEASURE_ROOT)/scripts/measure_break.py
FLAT_CHECK = $(MEASURE_PYTHON) $(MEASURE_ROOT)/scripts/flat_timing_check.py --mode func --corner slow
FLAT_GOOD_LOG = $(FLAT_WORK)/func_slow.log
IR_DROP_TEXT = "text": "[0-9.]+ % \(at most
IR_DROP_BROKEN = "text": "about half a percent (at most
IR_VDD_TEXT = ("drop/VDD",\s*"status": "\w+",\s*"text": ")[0-9.]+ %
IR_VDD_BROKEN = \g<1>2.9 %

define measure_expect_failure
	@mkdir -p $(MEASURE_SELFTEST)
	@if ( $(2) ) > $(MEASURE_SELFTEST)/$(1).log 2>&1; then \
	  echo "measure-selftest: $(1) passed a bad input"; exit 1; \
	fi
	@for line in $(3); do \
	  grep -q -- "$$line" $(MEASURE_SELFTEST)/$(1).log || { \
	    echo "measure-selftest: $(1) failed without '$$line', see $(MEASURE_SELFTEST)/$(1).log"; exit 1; }; \
	done
	@echo "measure-selftest: $(1) fails as it should"
endef

measure-selftest:
	$(call measure_expect_failure,flat_setup_slack, \
	  $(MEASURE_BREAK) $(FLAT_GOOD_LOG) $(MEASURE_SELFTEST)/flat_setup_slack.in \
	    '^flat: setup wns \S+' 'flat: setup wns -50.0' && \
	  $(FLAT_CHECK) $(MEASURE_SELFTEST)/flat_setup_slack.in, \
	  "setup WNS -50.0 ps" "beyond the margin of 0 ps")
	$(call measure_expect_failure,flat_missing_section, \
	  $(MEASURE_BREAK) $(FLAT_GOOD_LOG) $(MEASURE_SELFTEST)/flat_missing_section.in \
	    '^flat: clock u_port3 registers .*\n' '' && \
	  $(FLAT_CHECK) $(MEASURE_SELFTEST)/flat_missing_section.in, \
	  "no clock arrival at the registers of u_port3")
	$(call measure_expect_failure,flat_unparsed_line, \
	  $(MEASURE_BREAK) $(FLAT_GOOD_LOG) $(MEASURE_SELFTEST)/flat_unparsed_line.in \
	    '^flat: end$$' 'Error: unknown command\nflat: end' && \
	  $(FLAT_CHECK) $(MEASURE_SELFTEST)/flat_unparsed_line.in, \
	  "unparsed line" "Error: unknown command")
	$(call measure_expect_failure,flat_missing_spef, \
	  cd $(MEASURE_ROOT) && FLAT_MODE=func FLAT_CORNER=slow FLAT_LIBS='$(FLAT_LIBS_slow)' \
	    FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PORT_NETLIST=$(FLAT_PORT_NETLIST) \
	    FLAT_TOP_SPEF=$(MEASURE_SELFTEST)/none.spef FLAT_PORT_SPEF=$(FLAT_PORT_SPEF_slow) \
	    FLAT_SDC=$(MEASURE_ROOT)/constraints/ipg_top_func.sdc FLAT_PATHS=$(MEASURE_SELFTEST)/none.rpt \
	    $(MEASURE_STA) $(MEASURE_ROOT)/scripts/flat_timing.tcl > $(MEASURE_SELFTEST)/flat_missing_spef.in 2>&1; \
	  echo "flat: exit $$?" >> $(MEASURE_SELFTEST)/flat_missing_spef.in; \
	  $(FLAT_CHECK) $(MEASURE_SELFTEST)/flat_missing_spef.in, \
	  "FLAT_TOP_SPEF: cannot read" "the timer stopped" "'end' lines")
	$(call measure_expect_failure,ir_unparsed_item, \
	  $(MEASURE_BREAK) $(IR_PORT_REPORT) $(MEASURE_SELFTEST)/ir_unparsed_item.json \
	    '$(IR_DROP_TEXT)' '$(IR_DROP_BROKEN)' && \
	  $(MEASURE_PYTHON) $(MEASURE_ROOT)/scripts/ir_split.py $(MEASURE_SELFTEST)/ir_unparsed_item.json $(IR_TOP_REPORT), \
	  "unparsed ir item drop/")
	$(call measure_expect_failure,ir_top_over, \
	  $(MEASURE_BREAK) $(IR_TOP_REPORT) $(MEASURE_SELFTEST)/ir_top_over.json \
	    '$(IR_VDD_TEXT)' '$(IR_VDD_BROKEN)' && \
	  $(MEASURE_PYTHON) $(MEASURE_ROOT)/scripts/ir_split.py $(IR_PORT_REPORT) $(MEASURE_SELFTEST)/ir_top_over.json, \
	  "FAIL VDD ipg_top 2.900% over 2.5%" "FAIL VDD sum")
	$(call measure_expect_failure,clock_skew_late, \
	  $(MEASURE_BREAK) $(firstword $(CLOCK_SKEW_LOGS)) $(MEASURE_SELFTEST)/clock_skew_late.in \
	    ' to [-+0-9.]+ ps \((\S+)\) of the mean, \d+ outside' ' to +44.0 ps (\g<1>) of the mean, 1 outside' && \
	  $(MEASURE_PYTHON) $(MEASURE_ROOT)/scripts/clock_skew_check.py $(MEASURE_SELFTEST)/clock_skew_late.in, \
	  "to +44.0 ps of the mean, 1 outside")
	$(call measure_expect_failure,clock_skew_missing, \
	  $(MEASURE_PYTHON) $(MEASURE_ROOT)/scripts/clock_skew_check.py $(MEASURE_SELFTEST)/none.log, \
	  "no report")
	$(call measure_expect_failure,instances_missing_macro, \
	  BAD_IN=$(MEASURE_PORT_DB) BAD_OUT=$(MEASURE_SELFTEST)/instances_missing_macro.odb BAD_KIND=macro \
	    $(MEASURE_OPENROAD) $(MEASURE_ROOT)/scripts/measure_break.tcl && \
	  MEASURE_PORT_DB=$(MEASURE_SELFTEST)/instances_missing_macro.odb MEASURE_TOP_DB=$(MEASURE_TOP_DB) \
	    $(MEASURE_OPENROAD) $(MEASURE_ROOT)/scripts/count_instances.tcl, \
	  "7 fakeregfile_64x64 in a partition")
	$(call measure_expect_failure,instances_missing_db, \
	  MEASURE_PORT_DB=$(MEASURE_SELFTEST)/none.odb MEASURE_TOP_DB=$(MEASURE_TOP_DB) \
	    $(MEASURE_OPENROAD) $(MEASURE_ROOT)/scripts/count_instances.tcl, \
	  "cannot read the database")
	$(call measure_expect_failure,utilization_wide_channel, \
	  BAD_IN=$(MEASURE_TOP_DB) BAD_OUT=$(MEASURE_SELFTEST)/utilization_wide_channel.odb BAD_KIND=channel \
	    $(MEASURE_OPENROAD) $(MEASURE_ROOT)/scripts/measure_break.tcl && \
	  MEASURE_PORT_DB=$(MEASURE_PORT_DB) MEASURE_PORT_FLOORPLAN_DB=$(MEASURE_PORT_FLOORPLAN_DB) \
	    MEASURE_TOP_DB=$(MEASURE_SELFTEST)/utilization_wide_channel.odb \
	    $(MEASURE_OPENROAD) $(MEASURE_ROOT)/scripts/measure_utilization.tcl, \
	  "FAIL channel u_port0 to u_port1")

# read path of a flit from the flit macros to the output register, at SS,
# from the partition's sign-off (doc/rebank.rst)
READ_PATH_LOG = $(MEASURE_WORK)/read_path.log

read-path: $(FLAT_SEQ_LIBS)
	@mkdir -p $(MEASURE_WORK)
	cd $(MEASURE_ROOT) && READ_LIBS='$(FLAT_LIBS_slow)' READ_NETLIST=$(FLAT_PORT_NETLIST) \
	  READ_SPEF=$(FLAT_PORT_SPEF_slow) READ_SDC=$(MEASURE_ROOT)/constraints/ipg_port_func.sdc \
	  $(MEASURE_STA) $(MEASURE_ROOT)/scripts/read_path.tcl > $(READ_PATH_LOG) 2>&1; \
	status=$$?; grep '^read:' $(READ_PATH_LOG); \
	test $$status -eq 0 && grep -q '^read: paths follow' $(READ_PATH_LOG) && ! grep -q '^read: error' $(READ_PATH_LOG)
