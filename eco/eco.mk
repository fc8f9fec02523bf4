# B-stepping ECO on the routed A database (included by the Makefile, or run with make -f eco/eco.mk)

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= /usr/bin/python3
BUILD ?= build/flow
ECO_BUILD ?= build/flow_b
ECO_CORES ?= 6
export TMPDIR = /tmp
export TERM ?= dumb

A_RESULTS = $(BUILD)/results/sky130hd/camaqua_irr/base
ECO_START = $(ECO_BUILD)/start
ECO_RESULTS = $(ECO_BUILD)/results/sky130hd/camaqua_irr/base
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(ECO_BUILD)) \
	DESIGN_JSON=$(CURDIR)/design.json NUM_CORES=$(ECO_CORES) MACRO_VIEWS=$(abspath $(BUILD))/macros

.PHONY: eco eco-final eco-check eco-check-bad eco-clock eco-hold signoff-b

# start
# The A database and its synthesized netlist are copied into the ECO's area, so that the frozen and
# equivalence checks compare with exactly the database that the ECO started from.
$(ECO_START)/6_final.odb: $(A_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $(A_RESULTS)/1_2_yosys.v $(ECO_START)/1_2_yosys.v
	cp $(A_RESULTS)/6_final.odb $@

# repair, legalization and incremental routing
ECO_INPUTS = eco/eco.tcl eco/eco_routed.tcl eco/flow.sdc eco/func.sdc flow/config.mk flow/place.mk flow/layer_rc.tcl flow/padding.tcl

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_START)/6_final.odb $(ECO_INPUTS)
	@mkdir -p $(@D)
	rm -f $@
	ECO_START=$(abspath $<) $(ECO_ORFS) RUN_SCRIPT=$(CURDIR)/eco/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	test -f $@

eco: $(ECO_RESULTS)/6_1_fill.odb

# final report, netlist and GDS
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_report do-gds
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc

eco-final: $(ECO_RESULTS)/6_final.gds

# own checks
# Both compare the B database with the A database that it started from.
eco-check: $(ECO_RESULTS)/6_final.gds
	scripts/check_eco_moves.py $(ECO_START)/6_final.odb $(ECO_RESULTS)/6_final.odb
	scripts/check_grid_frozen.py $(ECO_START)/6_final.odb $(ECO_RESULTS)/6_final.odb

# Each check must fail on a copy of the start database with a planted change.
ECO_CASES = $(ECO_BUILD)/cases

eco-check-bad: $(ECO_START)/6_final.odb
	@mkdir -p $(ECO_CASES)
	@for case in eco_moves_excess:check_eco_moves grid_changed:check_grid_frozen; do \
		name=$${case%%:*}; check=$${case##*:}; \
		START_ODB=$< DAMAGED_ODB=$(ECO_CASES)/$$name.odb \
			openroad -no_init -no_splash -exit tests/cases/$$name.tcl > $(ECO_CASES)/$${name}_build.log 2>&1 \
			|| { echo "$$name: the case was not built"; exit 1; }; \
		if scripts/$$check.py $< $(ECO_CASES)/$$name.odb > $(ECO_CASES)/$$name.log 2>&1; then \
			echo "$$check passed a damaged database"; exit 1; fi; \
		while read -r expected; do \
			grep -qF -- "$$expected" $(ECO_CASES)/$$name.log || { echo "$$name not caught: $$expected"; exit 1; }; \
		done < tests/cases/$$name.expected; \
		echo "$$check caught every change that $$name plants"; \
	done

# sign-off of level camaqua_irr_b
ECO_SIGNOFF ?= $(ECO_BUILD)/signoff
SIGNOFF_CORES ?= 4

signoff-b: $(ECO_RESULTS)/6_final.gds
	signoff run signoff/camaqua_irr_b.toml -D flow=$(ECO_BUILD) -j $(SIGNOFF_CORES) --out $(ECO_SIGNOFF)

# The clock report reads the parasitics that the sign-off run extracted, named by corner.
eco-clock:
	CLOCK_ODB=$(ECO_RESULTS)/6_final.odb SPEF_DIR=$(ECO_SIGNOFF)/parasitics \
		CLOCK_MODES="func eco/func.sdc shift eco/shift.sdc" \
		openroad -no_init -no_splash -exit scripts/clock_report.tcl

eco-hold:
	HOLD_ODB=$(ECO_RESULTS)/6_final.odb openroad -no_init -no_splash -exit scripts/hold_buffers.tcl
