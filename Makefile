# camaqua-irr build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
PYTHON ?= /usr/bin/python3
DESIGN_JSON ?= design.json

BUILD ?= build/flow
RESULTS = $(BUILD)/results/sky130hd/camaqua_irr/base
STAMPS = $(BUILD)/stamps
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(BUILD) \
	DESIGN_JSON=$(abspath $(DESIGN_JSON)) NUM_CORES=$(NUM_CORES)
export TMPDIR = /tmp
export TERM ?= dumb
RTL = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

.PHONY: all synth floorplan global-place place cts grt route repair final views views-b signoff release check-final ci-flow check-floorplan check-placement check-floorplan-bad check-scan FORCE
all: place

# B stepping
include eco/eco.mk

# A stage runs again when the content of its inputs changes. Its stamp holds their digest and is
# rewritten only when that differs, so make's time order follows content.
define digest
	@mkdir -p $(@D)
	@new=$@.$$$$.new; sha256sum $(1) > $$new && if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# macro views
$(STAMPS)/macros.inputs: FORCE
	$(call digest,flow/macro_views.py)

$(BUILD)/macros/views.done: $(STAMPS)/macros.inputs
	$(PYTHON) flow/macro_views.py --out $(BUILD)/macros
	touch $@

# synthesis
$(STAMPS)/synth.inputs: $(BUILD)/macros/views.done FORCE
	$(call digest,$(DESIGN_JSON) $(RTL) flow/config.mk $(BUILD)/macros/*.lib)

$(RESULTS)/1_synth.odb: $(STAMPS)/synth.inputs
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

synth: $(RESULTS)/1_synth.odb

# floorplan
FLOORPLAN_INPUTS = flow/config.mk flow/flow.sdc constraints/func.sdc flow/floorplan.tcl flow/scan_replace.tcl flow/macros.tcl \
	flow/macro_place.tcl flow/tapcell.tcl flow/capture.tcl flow/pdn.tcl flow/fastroute.tcl $(BUILD)/macros/*.lef

$(STAMPS)/floorplan.inputs: $(RESULTS)/1_synth.odb FORCE
	$(call digest,$(FLOORPLAN_INPUTS) $(RESULTS)/1_2_yosys.v)

# The SDC is taken afresh here, since synthesis does not read it.
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.inputs
	cp flow/flow.sdc $(RESULTS)/1_synth.sdc
	$(ORFS) do-floorplan

floorplan: $(RESULTS)/2_floorplan.odb

# placement
# Settings from global placement on (flow/place.mk) and the RC estimate do not reach synthesis or the
# floorplan, so they count from here.
PLACE_CONFIG = flow/config.mk flow/place.mk flow/layer_rc.tcl

$(STAMPS)/global_place.inputs: $(RESULTS)/2_floorplan.odb FORCE
	$(call digest,$(PLACE_CONFIG) flow/unit_regions.tcl flow/scan_stitch.tcl flow/pins.tcl flow/macros.tcl flow/release.tcl \
		$(RESULTS)/2_floorplan.odb)

$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/global_place.inputs
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

global-place: $(RESULTS)/3_3_place_gp.odb

$(STAMPS)/place.inputs: $(RESULTS)/3_3_place_gp.odb FORCE
	$(call digest,$(PLACE_CONFIG) flow/far_pins.tcl flow/macros.tcl flow/padding.tcl flow/connect.tcl \
		flow/displacement.tcl flow/names.tcl flow/detail_place_pre.tcl flow/detail_place_post.tcl \
		$(RESULTS)/3_3_place_gp.odb)

$(RESULTS)/3_place.odb: $(STAMPS)/place.inputs
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

place: $(RESULTS)/3_place.odb

# clock tree
$(STAMPS)/cts.inputs: $(RESULTS)/3_place.odb FORCE
	$(call digest,$(PLACE_CONFIG) flow/padding.tcl flow/clock_trunk.tcl flow/post_cts.tcl flow/displacement.tcl flow/flow.sdc \
		constraints/func.sdc $(RESULTS)/3_place.odb)

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.inputs
	$(ORFS) do-cts

cts: $(RESULTS)/4_cts.odb

# routing
$(STAMPS)/grt.inputs: $(RESULTS)/4_cts.odb FORCE
	$(call digest,$(PLACE_CONFIG) flow/padding.tcl flow/global_route.tcl flow/antennas.tcl flow/trunk_layers.tcl $(RESULTS)/4_cts.odb)

$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt.inputs
	$(ORFS) do-5_1_grt

grt: $(RESULTS)/5_1_grt.odb

$(STAMPS)/route.inputs: $(RESULTS)/5_1_grt.odb FORCE
	$(call digest,$(PLACE_CONFIG) $(RESULTS)/5_1_grt.odb)

# The routed database is kept as 5_routed.odb, and the repair writes 5_route.odb from it.
$(RESULTS)/5_routed.odb: $(STAMPS)/route.inputs
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(RESULTS)/5_route.odb $@

route: $(RESULTS)/5_routed.odb

# repair with extracted parasitics
$(STAMPS)/repair.inputs: $(RESULTS)/5_routed.odb FORCE
	$(call digest,$(PLACE_CONFIG) flow/route_repair.tcl flow/displacement.tcl $(RESULTS)/5_routed.odb)

$(RESULTS)/5_route.odb: $(STAMPS)/repair.inputs
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/route_repair.tcl RUN_LOG_NAME_STEM=5_4_repair run

repair: $(RESULTS)/5_route.odb

# fill, final report and GDS
# The fill step (a copy, with no metal fill in this flow) ends with flow/final_eco.tcl, which balances
# the clock on the repaired database and repeats the antenna rounds while nets remain. It keeps the
# flow's variables (KEEP_VARS), since it routes and places again.
FINAL_ECO = flow/final_eco.tcl flow/clock_balance_routed.tcl flow/displacement.tcl flow/padding.tcl

$(STAMPS)/final.inputs: $(RESULTS)/5_route.odb FORCE
	$(call digest,$(PLACE_CONFIG) $(FINAL_ECO) $(RESULTS)/5_route.odb)

$(RESULTS)/6_final.gds: $(STAMPS)/final.inputs
	KEEP_VARS=1 POST_DENSITY_FILL_TCL=$(CURDIR)/flow/final_eco.tcl $(ORFS) do-6_1_fill
	$(ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

final: $(RESULTS)/6_final.gds

# hand-off views
MACRO_LIBS = $(wildcard $(BUILD)/macros/*.lib)

views: $(RESULTS)/6_final.gds
	MACRO_LIBS="$(MACRO_LIBS)" scripts/views.sh camaqua_irr $(RESULTS)/6_final.odb build/views/camaqua_irr \
		func=constraints/func.sdc shift=constraints/shift.sdc

views-b: $(ECO_RESULTS)/6_final.gds
	MACRO_LIBS="$(MACRO_LIBS)" scripts/views.sh camaqua_irr_b $(ECO_RESULTS)/6_final.odb build/views/camaqua_irr_b \
		func=eco/func.sdc shift=eco/shift.sdc

# sign-off
signoff:
	BUILD=$(BUILD) ECO_BUILD=$(ECO_BUILD) scripts/signoff.sh

# release bars
# Both levels are judged against the release bars on the databases that make signoff built; an open
# item fails there. Each verdict is printed, and the target fails unless both are SIGNOFF PASS.
release:
	@status=0; \
	for pair in camaqua_irr:$(BUILD) camaqua_irr_b:$(ECO_BUILD); do \
		level=$${pair%%:*}; area=$${pair#*:}; \
		signoff run signoff/$$level.toml --release -D flow=$$area -j $(SIGNOFF_CORES) \
			--out build/release/$$level > build/release_$$level.log 2>&1; \
		echo "$$level: $$(tail -1 build/release_$$level.log)"; \
		tail -1 build/release_$$level.log | grep -q '^SIGNOFF PASS$$' || status=1; \
	done; \
	exit $$status

# scan
# The chains exist only from global placement on, so the shift check reads a netlist of the placed database.
$(RESULTS)/3_place_scan.v: $(RESULTS)/3_place.odb
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $@.tcl
	openroad -no_init -no_splash -exit $@.tcl

check-scan: $(RESULTS)/3_place_scan.v
	scripts/scan_shift.sh $<

# checks
CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --config flow/config.mk --work $(BUILD) \
	--synth $(RESULTS)/2_floorplan.odb

check-floorplan: $(RESULTS)/3_3_place_gp.odb
	$(CHECK_FLOORPLAN) --odb $(RESULTS)/3_3_place_gp.odb

check-placement: $(RESULTS)/3_place.odb
	$(CHECK_FLOORPLAN) --legal --odb $(RESULTS)/3_place.odb

check-final: $(RESULTS)/6_final.gds
	$(CHECK_FLOORPLAN) --legal --odb $(RESULTS)/6_final.odb

ci-flow: check-floorplan check-floorplan-bad

# The check must catch each fault that the case plants in a copy of the placed database.
CASES = $(BUILD)/cases

check-floorplan-bad: $(RESULTS)/3_3_place_gp.odb
	@mkdir -p $(CASES)
	PLACED_ODB=$(RESULTS)/3_3_place_gp.odb DAMAGED_ODB=$(CASES)/floorplan_faults.odb \
		openroad -no_init -no_splash -exit tests/cases/floorplan_faults.tcl > $(CASES)/floorplan_faults_build.log
	if $(CHECK_FLOORPLAN) --odb $(CASES)/floorplan_faults.odb > $(CASES)/floorplan_faults.log 2>&1; then \
		echo "floorplan check passed a damaged database"; exit 1; fi
	@while read -r expected; do \
		grep -qF -- "$$expected" $(CASES)/floorplan_faults.log || { echo "not caught: $$expected"; exit 1; }; \
	done < tests/cases/floorplan_faults.expected
	@echo "floorplan check caught every planted fault"

# project
.PHONY: ci cases placed-db picture
ci:
	scripts/ci.sh

cases:
	$(PYTHON) model/make_cases.py

placed-db:
	@echo $(RESULTS)/3_3_place_gp.odb

# PICTURE_DB and PICTURE name the database and the PNG of a run record.
PICTURE_DB ?= $(RESULTS)/3_place.odb
PICTURE ?= build/picture.png
picture:
	openroad -python scripts/layout_picture.py $(PICTURE_DB) $(PICTURE) 900
