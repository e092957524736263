# Zojila-CAL build

# Thread counts of the recorded runs: the layout of each level repeats exactly only at a fixed count
DAC_THREADS ?= 6
TOP_THREADS ?= 12
THREADS ?= 10
RTL_DIR ?= rtl
BUILD := build
KIT := $(FLOW_HOME)/platforms/asap7
KIT_COPY := $(BUILD)/kit

export THREADS RTL_DIR

DAC_VIEWS := $(BUILD)/zcal_dac/zcal_dac.lef
DAC_MODELS := $(foreach corner,ss ff tt,$(BUILD)/zcal_dac/zcal_dac_$(corner).lib)
DAC_LATENCY := $(foreach corner,ss ff tt,$(BUILD)/zcal_dac/zcal_dac_$(corner)_latency.txt)

.DELETE_ON_ERROR:
.PHONY: all place check signoff views views-build rules-report FORCE \
	dac-synth dac-floorplan dac-place dac-scan dac-cts dac-trunk dac-route dac-eco dac-final dac-views dac-png dac-final-png \
	dac-shift top-synth top-floorplan top-place top-png top-scan top-cts top-trunk top-route top-eco top-final top-final-png

all: place
place: dac-place top-place

dac-synth: $(BUILD)/zcal_dac/1_synth.v
dac-floorplan: $(BUILD)/zcal_dac/2_floorplan.odb
dac-place: $(BUILD)/zcal_dac/3_place.odb
dac-scan: $(BUILD)/zcal_dac/3_scan.odb
dac-cts: $(BUILD)/zcal_dac/4_cts.odb
dac-trunk: $(BUILD)/zcal_dac/4_trunk.odb
dac-route: $(BUILD)/zcal_dac/5_route.odb
dac-eco: $(BUILD)/zcal_dac/5_eco.odb
dac-final: $(BUILD)/zcal_dac/6_final.gds
top-scan: $(BUILD)/zcal_top/3_scan.odb
top-cts: $(BUILD)/zcal_top/4_cts.odb
top-trunk: $(BUILD)/zcal_top/4_trunk.odb
top-route: $(BUILD)/zcal_top/5_route.odb
top-eco: $(BUILD)/zcal_top/5_eco.odb
top-final: $(BUILD)/zcal_top/6_final.gds
top-final-png: $(BUILD)/zcal_top/6_final.png
top-synth: $(BUILD)/zcal_top/1_synth.v
top-floorplan: $(BUILD)/zcal_top/2_floorplan.odb
top-place: $(BUILD)/zcal_top/3_place.odb
dac-views: $(DAC_VIEWS) $(DAC_MODELS) $(DAC_LATENCY)
dac-png: $(BUILD)/zcal_dac/3_place.png
dac-final-png: $(BUILD)/zcal_dac/6_final.png
top-png: $(BUILD)/zcal_top/3_place.png

# Both levels from a clean checkout to GDS, then the sign-off command and the project's own checks
# The hand-off views are written first, since sign-off holds the committed ones in views/ equal to them
signoff: dac-final dac-views dac-final-png top-final top-final-png views-build
	THREADS=$(THREADS) bash scripts/signoff.sh

# Hand-off views of both levels in build/views/
views-build: dac-views dac-final top-final
	THREADS=4 bash scripts/handoff.sh

# The same, checked against each other and on a renamed pin
PYTHON_EXE ?= python3
views: views-build
	$(PYTHON_EXE) scripts/check_views.py
	PYTHON_EXE=$(PYTHON_EXE) bash tests/cases/bad_lef_pin.sh

# Rule-check report of both final layouts
rules-report: dac-final top-final
	bash scripts/rules_report.sh runs/rules_report.txt

# Continuous integration: function checks, own checks and the partition through placement
check:
	THREADS=$(THREADS) bash scripts/ci_check.sh

# Unpack the kit's Liberty once
$(KIT_COPY)/.unpacked:
	@mkdir -p $(KIT_COPY)
	@for file in $(KIT)/lib/NLDM/asap7sc7p5t_*_*VT_*_nldm_2*.lib*; do \
	  name=$$(basename $$file .gz); \
	  case $$file in *.gz) gzip -dc $$file > $(KIT_COPY)/$$name ;; *) cp $$file $(KIT_COPY)/$$name ;; esac; \
	done
	@touch $@

# Stage inputs by content: a stamp is rewritten only when the hash of its inputs changes. Synthesis
# hashes only its own section of the level's settings, so that later settings don't redo it.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE $(KIT_COPY)/.unpacked $(2),$^); $(if $(2),sed -n '/^# Synthesis/$(comma)/^# Floorplan/p' $(2);) echo "$(1)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: inputs of $(@F) changed"; fi
endef
comma := ,

# Run one stage with its log and run time
define run_stage
	@echo "make: $(1) $(2)"
	@start=$$(date +%s); \
	$(3) > $(BUILD)/$(1)/$(2).log 2>&1 || { tail -30 $(BUILD)/$(1)/$(2).log; exit 1; }; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$(2) $$seconds" >> $(BUILD)/$(1)/runtime.txt; \
	echo "make: $(1) $(2) done in $$seconds s"
endef

RTL_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
DAC_RTL_FILES = $(addprefix $(RTL_DIR)/,$(notdir $(shell python3 -c \
	'import json; print(" ".join(json.load(open("designs/zcal_dac.json"))["files"]))')))
OPENROAD_zcal_dac = openroad -no_init -no_splash -exit -threads $(DAC_THREADS)
OPENROAD_zcal_top = openroad -no_init -no_splash -exit -threads $(TOP_THREADS)

FLOOR_SCRIPTS := flow/lib/kit.tcl flow/lib/common.tcl flow/lib/floorplan.tcl flow/lib/pdn.tcl flow/lib/straps.tcl flow/lib/scan.tcl
PLACE_SCRIPTS := flow/lib/kit.tcl flow/lib/common.tcl flow/lib/place.tcl flow/lib/ports.tcl flow/lib/reports.tcl

# Per level: $(1) level, $(2) and $(3) partition views for the floorplan and placement, $(4) the level's RTL
define level_rules
$(BUILD)/$(1)/1_synth.hash: $(4) flow/lib/kit.tcl flow/lib/synth.tcl flow/$(1)/setup.tcl $(KIT_COPY)/.unpacked FORCE
	$$(call stamp,$(RTL_DIR),flow/$(1)/setup.tcl)

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.hash
	$$(call run_stage,$(1),1_synth,DESIGN=$(1) yosys -c flow/lib/synth.tcl)

$(BUILD)/$(1)/2_floorplan.hash: $(BUILD)/$(1)/1_synth.v $(FLOOR_SCRIPTS) flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl $(2) FORCE
	$$(call stamp)

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/2_floorplan.hash
	$$(call run_stage,$(1),2_floorplan,DESIGN=$(1) $(OPENROAD_$(1)) flow/lib/floorplan.tcl)

$(BUILD)/$(1)/3_place.hash: $(BUILD)/$(1)/2_floorplan.odb $(PLACE_SCRIPTS) flow/$(1)/setup.tcl flow/constraints/$(1)_func.sdc $(3) FORCE
	$$(call stamp)

$(BUILD)/$(1)/3_place.odb: $(BUILD)/$(1)/3_place.hash
	$$(call run_stage,$(1),3_place,DESIGN=$(1) $(OPENROAD_$(1)) flow/lib/place.tcl)

$(BUILD)/$(1)/3_place.png: $(BUILD)/$(1)/3_place.odb scripts/layout_png.py
	python3 scripts/layout_png.py --def $(BUILD)/$(1)/3_place.def --png $$@ $$$$(cat $(BUILD)/$(1)/lefs.txt)
endef

$(eval $(call level_rules,zcal_dac,,,$(DAC_RTL_FILES)))
$(eval $(call level_rules,zcal_top,$(DAC_VIEWS),$(DAC_MODELS),$(RTL_FILES)))

# Back end per level: scan chains, clock tree, routing and the final layout. $(1) level, $(2) the
# partition's views that the level reads, $(3) the GDS of its hardened blocks, $(4) the routed
# database that the supply-gap stage reads.
BACK_SCRIPTS = flow/lib/kit.tcl flow/lib/common.tcl flow/lib/reports.tcl flow/lib/corner_reports.tcl \
	flow/$(1)/setup.tcl flow/$(1)/clock.tcl flow/constraints/$(1)_func.sdc

define backend_rules
$(BUILD)/$(1)/3_scan.hash: $(BUILD)/$(1)/3_place.odb flow/lib/kit.tcl flow/lib/common.tcl flow/$(1)/setup.tcl flow/lib/stitch.tcl FORCE
	$$(call stamp)

$(BUILD)/$(1)/3_scan.odb $(BUILD)/$(1)/3_scan.v $(BUILD)/$(1)/3_scan_chains.txt &: $(BUILD)/$(1)/3_scan.hash
	$$(call run_stage,$(1),3_scan,DESIGN=$(1) $(OPENROAD_$(1)) flow/lib/stitch.tcl)

$(BUILD)/$(1)/4_cts.hash: $(BUILD)/$(1)/3_scan.odb $(call BACK_SCRIPTS,$(1)) $(wildcard flow/$(1)/trunk.tcl flow/$(1)/balance.tcl) flow/lib/cts.tcl $(2) FORCE
	$$(call stamp)

$(BUILD)/$(1)/4_cts.odb: $(BUILD)/$(1)/4_cts.hash
	$$(call run_stage,$(1),4_cts,DESIGN=$(1) $(OPENROAD_$(1)) flow/lib/cts.tcl)

$(BUILD)/$(1)/4_trunk.hash: $(BUILD)/$(1)/4_cts.odb flow/lib/trunk_route.py scripts/clock_reach.py FORCE
	$$(call stamp)

$(BUILD)/$(1)/4_trunk.odb: $(BUILD)/$(1)/4_trunk.hash
	$$(call run_stage,$(1),4_trunk,DESIGN=$(1) IN=$(BUILD)/$(1)/4_cts.odb OUT=$$@ \
	  REPORT=$(BUILD)/$(1)/reports/trunk.txt TRUNK_THREADS=$(if $(filter zcal_dac,$(1)),$(DAC_THREADS),$(TOP_THREADS)) \
	  openroad -python -exit flow/lib/trunk_route.py)

$(BUILD)/$(1)/5_route.hash: $(BUILD)/$(1)/4_trunk.odb $(call BACK_SCRIPTS,$(1)) flow/lib/route.tcl $(wildcard flow/$(1)/route.tcl) $(2) FORCE
	$$(call stamp)

$(BUILD)/$(1)/5_route.odb: $(BUILD)/$(1)/5_route.hash
	$$(call run_stage,$(1),5_route,DESIGN=$(1) $(OPENROAD_$(1)) $(or $(wildcard flow/$(1)/route.tcl),flow/lib/route.tcl))

# Take out the supply's rail stacks whose pads leave a line end too close to another
$(BUILD)/$(1)/5_gaps.hash: $(BUILD)/$(1)/$(4).odb flow/lib/supply_gaps.py scripts/check_rules.py FORCE
	$$(call stamp)

$(BUILD)/$(1)/5_gaps.odb: $(BUILD)/$(1)/5_gaps.hash
	$$(call run_stage,$(1),5_gaps,DESIGN=$(1) IN=$(BUILD)/$(1)/$(4).odb OUT=$$@ REPORT=$(BUILD)/$(1)/reports/supply_gaps.txt \
	  openroad -python -exit -threads 1 flow/lib/supply_gaps.py)

$(BUILD)/$(1)/6_final.hash: $(BUILD)/$(1)/5_gaps.odb $(call BACK_SCRIPTS,$(1)) flow/lib/final.tcl $(2) FORCE
	$$(call stamp)

$(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/6_final.v $(BUILD)/$(1)/6_final.spef &: $(BUILD)/$(1)/6_final.hash
	$$(call run_stage,$(1),6_final,DESIGN=$(1) ROUTED=5_gaps $(OPENROAD_$(1)) flow/lib/final.tcl)

# Stream the GDS with the platform's layer map and cell layouts. The memories have no layout, so they
# stay as empty cells.
$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/6_final.def $(3)
	$$(call run_stage,$(1),6_klayout_tech,python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(KIT)/KLayout/asap7.lyt --output $(BUILD)/$(1)/klayout.lyt \
	  --lef-files $$$$(cat $(BUILD)/$(1)/lefs.txt) --reference-dir $(BUILD)/$(1))
	$$(call run_stage,$(1),6_gds,env GDS_ALLOW_EMPTY='fake.*' klayout -zz \
	  -rd design_name=$(1) -rd in_def=$(BUILD)/$(1)/6_final.def -rd tech_file=$(BUILD)/$(1)/klayout.lyt -rd layer_map= \
	  -rd "in_files=$(foreach vt,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(3)" -rd seal_file= \
	  -rd out_file=$$@ -r $(FLOW_HOME)/util/def2stream.py)

$(BUILD)/$(1)/6_final.png: $(BUILD)/$(1)/6_final.def scripts/layout_png.py
	python3 scripts/layout_png.py --def $(BUILD)/$(1)/6_final.def --png $$@ $$$$(cat $(BUILD)/$(1)/lefs.txt)
endef

$(eval $(call backend_rules,zcal_dac,,,5_eco))
$(eval $(call backend_rules,zcal_top,$(DAC_VIEWS) $(DAC_MODELS) $(DAC_LATENCY),$(BUILD)/zcal_dac/6_final.gds,5_eco))

# Timing ECO of each routed level on its extracted parasitics
$(BUILD)/zcal_dac/5_eco.hash: $(BUILD)/zcal_dac/5_route.odb $(call BACK_SCRIPTS,zcal_dac) flow/zcal_dac/eco.tcl flow/lib/eco.tcl \
	flow/lib/eco_hold.tcl FORCE
	$(call stamp)

$(BUILD)/zcal_dac/5_eco.odb: $(BUILD)/zcal_dac/5_eco.hash
	$(call run_stage,zcal_dac,5_eco,DESIGN=zcal_dac $(OPENROAD_zcal_dac) flow/zcal_dac/eco.tcl)

$(BUILD)/zcal_top/5_eco.hash: $(BUILD)/zcal_top/5_route.odb $(call BACK_SCRIPTS,zcal_top) flow/zcal_top/eco.tcl flow/lib/eco.tcl \
	flow/lib/eco_hold.tcl \
	$(DAC_VIEWS) $(DAC_MODELS) FORCE
	$(call stamp)

$(BUILD)/zcal_top/5_eco.odb: $(BUILD)/zcal_top/5_eco.hash
	$(call run_stage,zcal_top,5_eco,DESIGN=zcal_top $(OPENROAD_zcal_top) flow/zcal_top/eco.tcl)

DAC := $(BUILD)/zcal_dac
TOP := $(BUILD)/zcal_top

# Write the partition's abstract and timing views from the final layout, one corner a session. The
# clock latency that each session records is read by the top's clock-tree stage.
$(DAC_VIEWS) $(DAC_MODELS) $(DAC_LATENCY) &: $(DAC)/6_final.odb $(DAC)/6_final.spef flow/lib/views.tcl flow/constraints/zcal_dac_func.sdc \
	flow/zcal_dac/setup.tcl flow/zcal_dac/views.tcl
	$(call run_stage,zcal_dac,7_views_SS,DESIGN=zcal_dac CORNER=SS $(OPENROAD_zcal_dac) flow/lib/views.tcl)
	$(call run_stage,zcal_dac,7_views_FF,DESIGN=zcal_dac CORNER=FF $(OPENROAD_zcal_dac) flow/lib/views.tcl)
	$(call run_stage,zcal_dac,7_views_TT,DESIGN=zcal_dac CORNER=TT $(OPENROAD_zcal_dac) flow/lib/views.tcl)

# Shift a pattern through every chain of the final netlist
dac-shift: $(DAC)/6_final.v $(DAC)/3_scan_chains.txt
	bash scripts/scan_shift.sh $(DAC)/6_final.v $(DAC)/3_scan_chains.txt

FORCE:
