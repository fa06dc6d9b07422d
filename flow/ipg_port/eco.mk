# timing ECO on the routed partition
# A round reads the 6_final database of one variant and writes the next
# variant's 6_1_fill, from which the stock final report and GDS run. The
# base variant is the flow's own; rounds are eco1, eco2 and so on.
ECO_FROM ?= base
ECO_TO ?= eco1
ECO_SCRIPT ?= eco.tcl
PORT_ECO_RESULTS = $(PORT_WORK)/results/asap7/ipg_port/$(ECO_TO)

.PHONY: port-eco
port-eco: kit
	mkdir -p $(PORT_ECO_RESULTS) $(PORT_WORK)/logs/asap7/ipg_port/$(ECO_TO) $(PORT_WORK)/reports/asap7/ipg_port/$(ECO_TO)
	cp -p $(PORT_WORK)/results/asap7/ipg_port/$(ECO_FROM)/clock_period.txt $(PORT_ECO_RESULTS)/
	$(call PORT_OPENROAD,eco_$(ECO_TO),$(ECO_SCRIPT)) FLOW_VARIANT=$(ECO_FROM) \
	  ECO_RESULTS_DIR=$(PORT_ECO_RESULTS) ECO_ROUND=$(ECO_TO)
	cp -p $(PORT_ECO_RESULTS)/6_1_fill.sdc $(PORT_ECO_RESULTS)/5_route.sdc
	$(PORT_ORFS) FLOW_VARIANT=$(ECO_TO) do-6_final.sdc do-6_report do-gds
	$(PORT_ORFS) FLOW_VARIANT=$(ECO_TO) RUN_LOG_NAME_STEM=summary_6_final \
	  RUN_SCRIPT=$(FLOW_LIB)/stage_report.tcl REPORT_STAGE=6_final run
