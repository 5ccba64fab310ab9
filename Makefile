DESIGN := silvereye_hsr

# LEVELS
# LEVEL selects a level built beside the released ones: empty for the frozen level, 1100 for the
# 1.1 GHz speed grade. The grade has its own build folder, constraints, settings file and run-time
# copy of the updated kit; the kit-update ECO has its own targets below.
LEVEL ?=
LEVEL_NAME := $(DESIGN)$(if $(LEVEL),_$(LEVEL))
# A trial of a level's settings runs in a folder of its own: TRIAL names it, and TRIAL_SETTINGS names
# a settings file read after the level's
TRIAL ?=
BUILD := build/$(LEVEL_NAME)$(if $(and $(LEVEL),$(TRIAL)),_trial_$(TRIAL))
SYNTH_DIR := $(BUILD)/synth
FINAL := $(BUILD)/final
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs

KIT_PLATFORM := $(FLOW_HOME)/platforms/asap7
KIT_UPDATE_INPUTS := $(KIT_PLATFORM)/setRC.tcl $(KIT_PLATFORM)/rcx_patterns.rules \
	$(foreach vt,L R SL,$(KIT_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_UPDATE_FILES := banned_cells.txt setRC.tcl rcx_patterns.rules
ifeq ($(LEVEL),)
PLATFORM_DIR ?= $(KIT_PLATFORM)
SDC_FUNC := sdc/$(DESIGN).func.sdc
LEVEL_SETTINGS :=
LEVEL_PLATFORM :=
else
PLATFORM_DIR := $(BUILD)/platform
LEVEL_SETTINGS := flow/settings_$(LEVEL).tcl $(if $(TRIAL),$(TRIAL_SETTINGS))
LEVEL_PLATFORM := $(addprefix $(PLATFORM_DIR)/,$(KIT_UPDATE_FILES))
endif

# The 1.1 GHz grade has its own clock and RTL patch, and copies the frozen level's pins, which the
# top-level targets build first. Its port registers are every clk flop, as scan_en reaches them all,
# and the project holds them to 40 ps from their mean, inside the specification's 45.4 ps.
ifeq ($(LEVEL),1100)
SDC_FUNC := sdc/$(LEVEL_NAME).func.sdc
LEVEL_PATCH := grade/$(LEVEL_NAME).patch
LEVEL_PIN_SOURCE := build/$(DESIGN)/2_4_pins.def
TARGET_FLAGS := --port-skew-ps 40
CLOCK_ENV := CLOCK_WITH_SCAN_ENABLE=1
endif

# The compact derivative keeps the released RTL and constraints in an outline of its own, and starts
# at its own utilization
ifeq ($(LEVEL),compact)
SDC_FUNC := sdc/$(DESIGN).func.sdc
TARGET_FLAGS := --start-utilization-pct 60
endif

# The low-power level keeps the released constraints, outline and pins, which it copies from the frozen
# level's pin stage, with the macro clock gates of its own RTL patch
ifeq ($(LEVEL),lowpower)
SDC_FUNC := sdc/$(DESIGN).func.sdc
LEVEL_PATCH := lowpower/$(LEVEL_NAME).patch
LEVEL_PIN_SOURCE := build/$(DESIGN)/2_4_pins.def
endif
# The spare-cell base keeps the low-power level's constraints, outline, pins and settings, and adds
# its own patch after the low-power patch, which puts the ID's revision field behind tie cells; its
# own settings add the spare modules
ifeq ($(LEVEL),spare)
SDC_FUNC := sdc/$(DESIGN).func.sdc
LEVEL_PATCH := lowpower/$(DESIGN)_lowpower.patch spare/$(LEVEL_NAME).patch
LEVEL_PIN_SOURCE := build/$(DESIGN)/2_4_pins.def
LEVEL_SETTINGS := flow/settings_lowpower.tcl flow/settings_spare.tcl $(if $(TRIAL),$(TRIAL_SETTINGS))
endif

# Revision 2 of the base adds its own patch after the base's. Its RTL is synthesized with the base's
# settings; its layout is the base's, changed in metal alone by the stage in eco/
ifeq ($(LEVEL),metalfix)
SDC_FUNC := sdc/$(DESIGN).func.sdc
LEVEL_PATCH := lowpower/$(DESIGN)_lowpower.patch spare/$(DESIGN)_spare.patch eco/$(LEVEL_NAME).patch
LEVEL_SETTINGS := flow/settings_lowpower.tcl flow/settings_spare.tcl
BASE := build/$(DESIGN)_spare
endif
export PLATFORM_DIR LEVEL_SETTINGS
export BUILD_DIR := $(BUILD)
# The layout tool's settings that make its timer read as the sign-off's, for the timing models and their check
export TIMER_HOOK := tools/worst_paths_timer.tcl

# A level's RTL is rtl/, or a copy of it with the level's patches applied in order, which may add files
RTL_SOURCES := $(sort $(wildcard rtl/*.sv))
ifeq ($(LEVEL_PATCH),)
RTL := $(RTL_SOURCES)
else
PATCH_FILES := $(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(LEVEL_PATCH))
RTL := $(addprefix $(BUILD)/rtl/,$(sort $(notdir $(RTL_SOURCES)) $(PATCH_FILES)))
endif
# Models of the clock gate and tie cells that the RTL instantiates, for the simulator
GATE_MODELS := $(sort $(wildcard models/ICG*.v models/TIE*.v))
SDC := $(wildcard sdc/*.sdc)
LEVEL_SDC := $(sort sdc/$(DESIGN).common.sdc $(SDC_FUNC) sdc/$(DESIGN).shift.sdc)

include tools/tools.mk

.PHONY: all synth floorplan place picture check-floorplan ci-flow early cts route final views signoff signoff-timing own-checks clean FORCE
.DELETE_ON_ERROR:
all: place views

# SIGNATURES
# A stage's signature holds a hash of its inputs' contents and of the command that runs it, and is
# rewritten only when that hash changes, so a stage runs again when an input changes and never because
# of a file date alone. Its inputs are the stage's own scripts, the level's constraints, and the values
# of the settings that those scripts read, which flow/stage_settings.tcl writes out for each stage.
# The new signature goes to a file of the shell's own, since the makes of several levels check the
# frozen level's signatures side by side.
quote = $(subst ','\'',$(1))
sign = @mkdir -p $(@D) $(LOGS); { sha256sum $(sort $(filter-out FORCE,$^)); printf '%s\n' '$(call quote,$(1))'; } \
	| sha256sum > $@.$$$$.new; if cmp -s $@.$$$$.new $@; then rm -f $@.$$$$.new; else mv -f $@.$$$$.new $@; fi

SETTINGS := $(BUILD)/settings
STAGE_KIT := $(if $(LEVEL),$(PLATFORM_DIR)/setRC.tcl)
STAGE_RCX := $(if $(LEVEL),$(PLATFORM_DIR)/rcx_patterns.rules)
stage_inputs = flow/$(1).tcl flow/setup.tcl $(STAGE_EXTRA_$(1)) $(SETTINGS)/$(1).tcl $(LEVEL_SDC) $(STAGE_KIT)

# Synthesis and the pictures read the settings without the flow's setup. The first placement sources
# the spare cells' script on a level that has them.
STAGE_SCRIPTS_synth := tools/synth.tcl
STAGE_SCRIPTS_image := flow/image.tcl
STAGE_EXTRA_place_initial := flow/spares.tcl
STAGE_EXTRA_views := $(TIMER_HOOK)
STAGE_SCRIPTS_place_initial := flow/setup.tcl flow/place_initial.tcl flow/spares.tcl
$(SETTINGS)/%.tcl: $(LEVEL_PLATFORM) FORCE
	@tclsh flow/stage_settings.tcl $@ $(or $(STAGE_SCRIPTS_$*),flow/setup.tcl flow/$*.tcl)

# UPDATED KIT
# A level on the updated kit reads a run-time copy of the platform with the scaled RC and the list of
# banned cells, written as the kit-update ECO's is
ifneq ($(LEVEL),)
$(BUILD)/kit_update.sig: eco/kit_update.tcl $(KIT_UPDATE_INPUTS) FORCE ; $(sign)
$(addprefix $(PLATFORM_DIR)/,$(KIT_UPDATE_FILES)) &: $(BUILD)/kit_update.sig
	tclsh eco/kit_update.tcl $(KIT_PLATFORM) $(PLATFORM_DIR)
# The run-time platform alone, which a sign-off run of the level's corners reads
.PHONY: platform
platform: $(addprefix $(PLATFORM_DIR)/,$(KIT_UPDATE_FILES))
endif

ifneq ($(LEVEL_PATCH),)
$(BUILD)/rtl.sig: $(RTL_SOURCES) $(LEVEL_PATCH) FORCE ; $(sign)
$(RTL) &: $(BUILD)/rtl.sig
	rm -rf $(BUILD)/rtl && mkdir -p $(BUILD)/rtl && cp $(RTL_SOURCES) $(BUILD)/rtl/ \
		&& for file in $(LEVEL_PATCH); do patch --quiet --no-backup-if-mismatch -p1 -d $(BUILD)/rtl < $$file || exit 1; done
endif

# SYNTHESIS
$(BUILD)/synth.sig: $(RTL) tools/synth.tcl $(SETTINGS)/synth.tcl $(LEVEL_SDC) FORCE ; $(call sign,$(synthesize))
$(SYNTH_DIR)/synth.v: $(BUILD)/synth.sig
	@mkdir -p $(SYNTH_DIR) $(LOGS)
	$(synthesize)

synth: $(SYNTH_DIR)/synth.v

# FLOORPLAN
$(BUILD)/floorplan.sig: $(SYNTH_DIR)/synth.v $(call stage_inputs,floorplan) FORCE ; $(call sign,$(call layout,floorplan))
$(BUILD)/2_1_floorplan.odb: $(BUILD)/floorplan.sig ; $(call layout,floorplan)

$(BUILD)/scan_swap.sig: $(BUILD)/2_1_floorplan.odb $(call stage_inputs,scan_swap) FORCE ; $(call sign,$(call layout,scan_swap))
$(BUILD)/2_2_scan_swap.odb: $(BUILD)/scan_swap.sig ; $(call layout,scan_swap)

$(BUILD)/macros.sig: $(BUILD)/2_2_scan_swap.odb $(call stage_inputs,macros) FORCE ; $(call sign,$(call layout,macros))
$(BUILD)/2_3_macros.odb: $(BUILD)/macros.sig ; $(call layout,macros)

# Each stage writes its DEF with its database; a level's pin source is the frozen level's, which the
# top-level make builds before it starts the level
$(BUILD)/%.def: $(BUILD)/%.odb ;
ifneq ($(LEVEL_PIN_SOURCE),)
$(LEVEL_PIN_SOURCE): ;
endif
$(BUILD)/pins.sig: $(BUILD)/2_3_macros.odb $(call stage_inputs,pins) $(LEVEL_PIN_SOURCE) FORCE ; $(call sign,$(call layout,pins))
$(BUILD)/2_4_pins.odb: $(BUILD)/pins.sig ; $(call layout,pins)

$(BUILD)/pdn.sig: $(BUILD)/2_4_pins.odb $(call stage_inputs,pdn) FORCE ; $(call sign,$(call layout,pdn))
$(BUILD)/2_5_pdn.odb: $(BUILD)/pdn.sig ; $(call layout,pdn)

floorplan: $(BUILD)/2_5_pdn.odb

# PLACEMENT
$(BUILD)/place_initial.sig: $(BUILD)/2_5_pdn.odb $(call stage_inputs,place_initial) FORCE ; $(call sign,$(call layout,place_initial))
$(BUILD)/3_1_place_initial.odb: $(BUILD)/place_initial.sig ; $(call layout,place_initial)

$(BUILD)/scan_stitch.sig: $(BUILD)/3_1_place_initial.odb $(call stage_inputs,scan_stitch) FORCE ; $(call sign,$(call layout,scan_stitch))
$(BUILD)/3_2_scan_stitch.odb: $(BUILD)/scan_stitch.sig ; $(call layout,scan_stitch)

$(BUILD)/place.sig: $(BUILD)/3_2_scan_stitch.odb $(call stage_inputs,place) FORCE ; $(call sign,$(call layout,place))
$(BUILD)/3_3_place.odb: $(BUILD)/place.sig ; $(call layout,place)

$(BUILD)/place_report.sig: $(BUILD)/3_3_place.odb $(call stage_inputs,place_report) FORCE ; $(call sign,$(call layout,place_report))
$(REPORTS)/place_func_summary.rpt: $(BUILD)/place_report.sig
	MODE=func $(call layout,place_report,_func)
	MODE=shift $(call layout,place_report,_shift)

place: $(REPORTS)/place_func_summary.rpt

# CLOCK TREE
$(BUILD)/cts.sig: $(BUILD)/3_3_place.odb $(call stage_inputs,cts) FORCE ; $(call sign,$(call layout,cts))
$(BUILD)/4_1_cts.odb: $(BUILD)/cts.sig ; $(call layout,cts)

cts: $(BUILD)/4_1_cts.odb

# ROUTING
$(BUILD)/global_route.sig: $(BUILD)/4_1_cts.odb $(call stage_inputs,global_route) FORCE ; $(call sign,$(call layout,global_route))
$(BUILD)/5_1_grt.odb: $(BUILD)/global_route.sig ; $(call layout,global_route)

$(BUILD)/route.sig: $(BUILD)/5_1_grt.odb $(call stage_inputs,route) FORCE ; $(call sign,$(call layout,route))
$(BUILD)/5_2_route.odb: $(BUILD)/route.sig ; $(call layout,route)

$(BUILD)/route_eco.sig: $(BUILD)/5_2_route.odb $(call stage_inputs,route_eco) $(STAGE_RCX) FORCE ; $(call sign,$(call layout,route_eco))
$(BUILD)/5_3_route_eco.odb: $(BUILD)/route_eco.sig ; $(call layout,route_eco)

$(BUILD)/fill.sig: $(BUILD)/5_3_route_eco.odb $(call stage_inputs,fill) FORCE ; $(call sign,$(call layout,fill))
$(BUILD)/5_4_fill.odb: $(BUILD)/fill.sig ; $(call layout,fill)

route: $(BUILD)/5_4_fill.odb

# FINAL VIEWS
# The database, DEF, netlist and SPEF come from one stage; the GDS merges the cells' layouts into the DEF
# The metal-only revision writes its final views from its own ECO stage
ifneq ($(LEVEL),metalfix)
$(BUILD)/final.sig: $(BUILD)/5_4_fill.odb $(call stage_inputs,final) $(STAGE_RCX) FORCE ; $(call sign,$(call layout,final))
$(FINAL)/final.def: $(BUILD)/final.sig ; $(call layout,final)
endif
$(FINAL)/final.odb $(FINAL)/final.v $(FINAL)/final.spef: $(FINAL)/final.def ;

KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeregfile_64x64 fakeregfile_32x46 fakeram_256x64,$(PLATFORM_DIR)/lef/$(macro).lef)
KIT_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# The kit's macros have no layout, so their cells stay empty in the GDS
GDS_EMPTY_CELLS := fake.*

$(BUILD)/gds.sig: $(FINAL)/final.def FORCE ; $(call sign,$(call merge_gds,$(FINAL)/final.def,$(FINAL)/final.gds))
$(FINAL)/final.gds: $(BUILD)/gds.sig ; $(call merge_gds,$(FINAL)/final.def,$@)

$(BUILD)/final_report.sig: $(FINAL)/final.def $(call stage_inputs,final_report) FORCE ; $(call sign,$(call layout,final_report))
$(REPORTS)/final_func_summary.rpt: $(BUILD)/final_report.sig
	MODE=func $(call layout,final_report,_func)
	MODE=shift $(call layout,final_report,_shift)

final: $(FINAL)/final.gds $(REPORTS)/final_func_summary.rpt $(BUILD)/routed.png

# HAND-OFF VIEWS
# The abstract and the copies of the final files come from one session, and each corner's timing
# model from a session of its own with only that corner loaded
VIEWS := $(BUILD)/views
VIEW_FILES := $(addprefix $(VIEWS)/$(DESIGN),.lef _ss.lib _tt.lib _ff.lib .func.sdc .shift.sdc)

$(BUILD)/views.sig: $(FINAL)/final.def $(FINAL)/final.gds $(call stage_inputs,views) $(SDC) FORCE ; $(call sign,$(call layout,views))
$(VIEW_FILES) &: $(BUILD)/views.sig
	VIEW=abstract $(call layout,views,_abstract)
	VIEW=ss $(call layout,views,_ss)
	VIEW=tt $(call layout,views,_tt)
	VIEW=ff $(call layout,views,_ff)
	VIEW=sdc MODE=func $(call layout,views,_sdc_func)
	VIEW=sdc MODE=shift $(call layout,views,_sdc_shift)

views: $(VIEW_FILES)

# PICTURES
$(BUILD)/picture.sig: $(BUILD)/3_3_place.odb flow/image.tcl $(SETTINGS)/image.tcl FORCE ; $(call sign,$(call picture,,,placed))
$(BUILD)/placed.png: $(BUILD)/picture.sig ; $(call picture,$(BUILD)/3_3_place.def,$@,placed)

$(BUILD)/routed_picture.sig: $(FINAL)/final.def flow/image.tcl $(SETTINGS)/image.tcl FORCE ; $(call sign,$(call picture,,,routed))
$(BUILD)/routed.png: $(BUILD)/routed_picture.sig ; $(call picture,$(FINAL)/final.def,$@,routed)

picture: $(BUILD)/placed.png $(BUILD)/routed.png

# CHECKS
# ci-flow fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro
# or an unconnected supply, and on any miss of the floorplan and scan targets
$(BUILD)/place_checks.sig: $(BUILD)/3_3_place.odb $(call stage_inputs,place_checks) FORCE ; $(call sign,$(call layout,place_checks))
$(REPORTS)/place_checks.rpt: $(BUILD)/place_checks.sig
	MODE=shift $(call layout,place_checks,_shift)
	MODE=func $(call layout,place_checks,_func)
	cat $(REPORTS)/place_checks_func.rpt $(REPORTS)/place_checks_shift.rpt > $@

# The floorplan is held to its targets at the start (utilization) and once placed (scan chains too).
# CHECK_CASE names a script that breaks the design on purpose, such as those in tests/cases/.
$(BUILD)/check_floorplan.sig: $(BUILD)/2_5_pdn.odb $(BUILD)/3_3_place.odb $(call stage_inputs,check_floorplan) FORCE ; $(call sign,$(call layout,check_floorplan))
$(REPORTS)/check_floorplan.rpt: $(BUILD)/check_floorplan.sig
	CHECK_STAGE=2_5_pdn $(call layout,check_floorplan,_2_5_pdn)
	CHECK_STAGE=3_3_place $(call layout,check_floorplan,_3_3_place)
	cat $(REPORTS)/check_floorplan_2_5_pdn.rpt $(REPORTS)/check_floorplan_3_3_place.rpt > $@

check-floorplan:
ifdef CHECK_CASE
	CHECK_STAGE=3_3_place CHECK_CASE=$(CHECK_CASE) $(call layout,check_floorplan,_case)
else
	$(MAKE) $(REPORTS)/check_floorplan.rpt
endif

ci-flow: place $(REPORTS)/place_checks.rpt $(REPORTS)/check_floorplan.rpt

# The sign-off command's early run holds the constraints to the specification's limits on the placed layout
early: $(BUILD)/3_3_place.odb
	signoff run signoff/$(LEVEL_NAME).toml --early $(BUILD)/3_3_place.def --out build/signoff/$(LEVEL_NAME).early

# SIGN-OFF
# Whole runs of the seven levels on their built hand-off views: the frozen level, the kit-update ECO,
# the 1.1 GHz grade, the compact derivative, the low-power level, the spare-cell base and its metal-only
# revision. The project's own checks run first, whatever their verdict, so that the runs' fault trials
# find their reports, and the target fails if any of them fails. Each level's checks run in order in a
# make of their own, since its merged-layout DRC reads its pin-access trials, and the levels go side by
# side, each logging into its own build folder. The level runs go side by side too, SIGNOFF_JOBS at a
# time with SIGNOFF_THREADS tools each, each into its own folder. make release adds the release bars and the slow
# fault trials.
SIGNOFF_LEVELS := $(DESIGN) $(DESIGN)_eco $(DESIGN)_1100 $(DESIGN)_compact $(DESIGN)_lowpower $(DESIGN)_spare $(DESIGN)_metalfix
# Three whole runs side by side, each with as many tools at once as the machine has cores, took the
# machine's 47 GB and were killed; two runs of seven tools each leave room
SIGNOFF_JOBS ?= 2
SIGNOFF_THREADS ?= 7

# With make -j the levels build side by side. A level's views follow its final stage, which they read
# in the same build folder, and the revision follows the base that it starts from.
ifeq ($(LEVEL),)
grade-views: grade-final
compact-views: compact-final
lowpower-views: lowpower-final
spare-views: spare-final
metalfix-final: spare-views
metalfix-views: metalfix-final
endif
signoff: final eco views eco-views grade-final grade-views compact-final compact-views lowpower-final lowpower-views \
		spare-final spare-views metalfix-final metalfix-views
	( $(MAKE) -j1 -k own-checks eco-check model-check eco-model-check pin-access eco-pin-access pin-access-drc \
		eco-pin-access-drc > $(BUILD)/own_checks.log 2>&1; echo $$? > $(BUILD)/own_checks.status ) & \
	for level in grade compact lowpower spare metalfix; do \
		case $$level in grade) folder=$(DESIGN)_1100; extra= ;; compact) folder=$(DESIGN)_compact; extra=compact-pin-access-my ;; \
			*) folder=$(DESIGN)_$$level; extra= ;; esac; \
		( $(MAKE) -j1 -k $$level-level-checks $$level-pin-access $$extra $$level-pin-access-drc > build/$$folder/own_checks.log 2>&1; \
			echo $$? > build/$$folder/own_checks.status ) & \
	done; wait
	@for level in $(SIGNOFF_LEVELS); do [ ! -f build/$$level/own_checks.status ] || \
		echo "$$level own checks: status $$(cat build/$$level/own_checks.status)"; done
	printf '%s\n' $(SIGNOFF_LEVELS) | xargs -P $(SIGNOFF_JOBS) -I LEVEL sh -c \
		'signoff run signoff/LEVEL.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS) --out build/signoff/LEVEL > build/LEVEL/signoff.log 2>&1; \
		echo $$? > build/LEVEL/signoff.status; tail -3 build/LEVEL/signoff.log'
	@status=0; for level in $(SIGNOFF_LEVELS); do for file in own_checks signoff; do \
		[ -f build/$$level/$$file.status ] || continue; \
		value=$$(cat build/$$level/$$file.status); [ "$$value" = 0 ] || { echo "$$level: $$file status $$value"; status=1; }; \
	done; done; exit $$status

.PHONY: release
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

# Setup, hold and the electrical limits alone, for a quick look at a new layout
signoff-timing: final
	signoff run signoff/$(LEVEL_NAME).toml --only slack,electrical --out build/signoff/$(LEVEL_NAME).timing

clean:
	rm -rf $(BUILD)

# OWN CHECKS
CHECKS := $(if $(LEVEL),$(BUILD)/checks,build/checks)
MACRO_MODELS := $(foreach macro,fakeregfile_64x64 fakeregfile_32x46 fakeram_256x64,models/$(macro).v)
# The kit's Liberty, which a level's run-time platform only links to: that folder may not exist yet when make starts
LIBERTY_DIR := $(KIT_PLATFORM)/lib/NLDM
liberty = $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA, \
	$(firstword $(sort $(wildcard $(LIBERTY_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib.gz)))) \
	$(LIBERTY_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
MODEL_LIBERTY := $(call liberty,TT)
EQUIVALENCE_LIBERTY := $(call liberty,SS) $(foreach macro,fakeregfile_64x64 fakeregfile_32x46 fakeram_256x64,$(LIBERTY_DIR)/$(macro).lib)

# A case passes when its check fails on the bad input
expect_failure = if ( $(1) ); then echo "$@: the check passed a bad input"; exit 1; \
	else echo "$@: the check failed on its bad input, as it must"; fi

.PHONY: scan-shift scan-shift-final four-state four-state-synth equivalence targets targets-final ci-checks \
	check-cases case-scan-shift case-four-state case-equivalence case-targets clean-checks

.PRECIOUS: $(CHECKS)/%/netlist.v $(CHECKS)/%/cells.v $(CHECKS)/%/chains.f

# Netlists
$(CHECKS)/place/netlist.v: $(BUILD)/3_3_place.odb tools/write_netlist.tcl
	@mkdir -p $(@D)
	$(call write_netlist,$<,$@)

$(CHECKS)/final/netlist.v: $(FINAL)/final.def
	@mkdir -p $(@D)
	cp $(FINAL)/final.v $@

$(CHECKS)/synth/netlist.v: $(SYNTH_DIR)/synth.v
	@mkdir -p $(@D)
	cp $< $@

# Cell models from the kit's Liberty, for the cells that a netlist uses
$(CHECKS)/%/cells.v: $(CHECKS)/%/netlist.v checks/cell_models.py
	python3 checks/cell_models.py --liberty $(MODEL_LIBERTY) --skip $(basename $(notdir $(MACRO_MODELS))) \
		--output $@ $<

# SCAN SHIFT
# Lengths and polarities come from tracing the netlist in shift mode, held to the stitch stage's record
ifeq ($(LEVEL),metalfix)
$(BUILD)/scan_chains.txt: $(BASE)/scan_chains.txt ; cp $< $@
else
$(BUILD)/scan_chains.txt: $(BUILD)/3_2_scan_stitch.odb ;
endif

$(CHECKS)/%/chains.f: $(CHECKS)/%/netlist.v $(CHECKS)/%/cells.v checks/scan_chains.py $(BUILD)/scan_chains.txt
	python3 checks/scan_chains.py --models $(CHECKS)/$*/cells.v $(MACRO_MODELS) \
		--stitch-report $(BUILD)/scan_chains.txt --plusargs $@ $<

$(CHECKS)/%/scan_shift.log: $(CHECKS)/%/chains.f tests/scan/scan_shift_tb.sv $(MACRO_MODELS)
	$(call simulate,-f $< $(CHECKS)/$*/cells.v $(CHECKS)/$*/netlist.v $(MACRO_MODELS) tests/scan/scan_shift_tb.sv --top scan_shift_tb,$@.run) \
		&& mv $@.run $@

scan-shift: $(CHECKS)/place/scan_shift.log
scan-shift-final: $(CHECKS)/final/scan_shift.log

# FOUR-STATE
$(CHECKS)/four_state/rtl.log: $(RTL) $(GATE_MODELS) $(MACRO_MODELS) tests/four_state/four_state_tb.sv
	@mkdir -p $(@D)
	$(call simulate_four_state,$(RTL) $(GATE_MODELS) $(MACRO_MODELS) tests/four_state/four_state_tb.sv --top four_state_tb,$@.run) \
		&& mv $@.run $@

$(CHECKS)/four_state/synth.log: $(CHECKS)/synth/netlist.v $(CHECKS)/synth/cells.v $(MACRO_MODELS) tests/four_state/four_state_tb.sv
	@mkdir -p $(@D)
	$(call simulate_four_state,$(CHECKS)/synth/cells.v $< $(MACRO_MODELS) tests/four_state/four_state_tb.sv --top four_state_tb,$@.run) \
		&& mv $@.run $@

four-state: $(CHECKS)/four_state/rtl.log
four-state-synth: $(CHECKS)/four_state/synth.log

# EQUIVALENCE
# The placed netlist is the last of the flow in CI, with the chains stitched; scan_en is held low. The
# metal-only revision has no placement of its own, so its final netlist is compared, in a copy where
# the spare flop that holds CREDIT_ERROR takes the synthesized register's name: the proof pairs
# registers by name or behaviour, and found no partner for it under the spare's name.
EQUIVALENCE_NETLIST := $(CHECKS)/place/netlist.v
ifeq ($(LEVEL),metalfix)
EQUIVALENCE_NETLIST := $(CHECKS)/final/netlist_named.v
$(EQUIVALENCE_NETLIST): $(CHECKS)/final/netlist.v eco/$(LEVEL_NAME).map.tsv checks/netlist_edit.py
	python3 checks/netlist_edit.py --edit "rename_instance $$(awk -F'\t' '$$1 == "REGISTER" {print $$2, $$3}' \
		eco/$(LEVEL_NAME).map.tsv)" $< $@
endif
$(CHECKS)/equivalence/verdict.txt: $(EQUIVALENCE_NETLIST) $(SYNTH_DIR)/synth.v $(RTL) tools/equivalence.sh checks/netlist_edit.py
	@mkdir -p $(@D)
	$(call equivalence,$(CHECKS)/equivalence/run,$<) > $@.run; echo $$? > $@.status; cat $@.run
	@status=$$(cat $@.status); if [ $$status -ne 0 ]; then echo "FAIL  equivalence of $< with the RTL, status $$status"; exit 1; fi
	mv $@.run $@

equivalence: $(CHECKS)/equivalence/verdict.txt

# TARGETS
TARGET_INPUTS := --start-def $(if $(BASE),$(BASE),$(BUILD))/2_5_pdn.def --lef $(KIT_LEFS)

$(CHECKS)/final/port_clocks_%.rpt: $(FINAL)/final.def tools/port_clocks.tcl $(LEVEL_SDC) $(LEVEL_SETTINGS) $(LEVEL_PLATFORM)
	@mkdir -p $(@D)
	$(CLOCK_ENV) $(call port_clocks,$(FINAL)/final.odb,$*,$@,$(FINAL)/final.spef)

# Unmet at placement and listed in the README: the placed netlist, before the clock tree and timing
# repair, holds fewer than 45,000 instances since the second RTL change. Its FAIL line is printed with
# the reason and leaves the exit status to the other targets; the final layout is held to the whole
# range by targets-final, and the listed miss fails the check if it ever passes.
PLACE_LISTED_MISSES := --listed-miss 'instances=unmet at placement, listed in the README; the final layout is held to the same range'

targets: $(BUILD)/3_3_place.odb checks/targets.py
	@mkdir -p $(CHECKS)
	python3 checks/targets.py --stage place --def $(BUILD)/3_3_place.def $(TARGET_INPUTS) $(TARGET_FLAGS) $(PLACE_LISTED_MISSES) \
		> $(CHECKS)/targets_place.txt; \
		status=$$?; cat $(CHECKS)/targets_place.txt; exit $$status

targets-final: $(FINAL)/final.def $(CHECKS)/final/port_clocks_ss.rpt $(CHECKS)/final/port_clocks_ff.rpt checks/targets.py
	python3 checks/targets.py --stage final --def $(FINAL)/final.def $(TARGET_INPUTS) $(TARGET_FLAGS) \
		--clock-reports $(CHECKS)/final/port_clocks_ss.rpt $(CHECKS)/final/port_clocks_ff.rpt > $(CHECKS)/targets_final.txt; \
		status=$$?; cat $(CHECKS)/targets_final.txt; exit $$status

ci-checks: scan-shift four-state four-state-synth equivalence targets
own-checks: scan-shift-final four-state four-state-synth equivalence targets-final

# BAD INPUTS
# Each check is run once on a case from tests/cases/ and must fail there
case-scan-shift: $(CHECKS)/place/chains.f
	@mkdir -p $(CHECKS)/cases
	python3 checks/netlist_edit.py --models $(CHECKS)/place/cells.v $(MACRO_MODELS) --edits tests/cases/scan_open_link.edit \
		$(CHECKS)/place/netlist.v $(CHECKS)/cases/scan_open_link.v
	$(call expect_failure,python3 checks/scan_chains.py --models $(CHECKS)/place/cells.v $(MACRO_MODELS) \
		--stitch-report $(BUILD)/scan_chains.txt --plusargs $(CHECKS)/cases/scan_open_link.f $(CHECKS)/cases/scan_open_link.v)
	$(call expect_failure,$(call simulate,-f $< $(CHECKS)/place/cells.v $(CHECKS)/cases/scan_open_link.v $(MACRO_MODELS) \
		tests/scan/scan_shift_tb.sv --top scan_shift_tb,$(CHECKS)/cases/scan_open_link.log))

case-four-state:
	@mkdir -p $(CHECKS)/cases
	$(call expect_failure,$(call simulate_four_state,$(filter-out rtl/hsr_reset_sync.sv,$(RTL)) tests/cases/four_state_reset_lost.sv \
		$(GATE_MODELS) $(MACRO_MODELS) tests/four_state/four_state_tb.sv --top four_state_tb,$(CHECKS)/cases/four_state_reset_lost.log))

case-equivalence: $(CHECKS)/place/netlist.v
	@mkdir -p $(CHECKS)/cases
	python3 checks/netlist_edit.py --edits tests/cases/equivalence_swapped_gate.edit $< $(CHECKS)/cases/equivalence_swapped_gate.v
	$(call expect_failure,$(call equivalence,$(CHECKS)/cases/equivalence_run,$(CHECKS)/cases/equivalence_swapped_gate.v))

case-targets:
	@mkdir -p $(CHECKS)/cases
	$(call expect_failure,python3 checks/targets.py --stage place --def tests/cases/targets_slvt_heavy.def $(TARGET_INPUTS) \
		> $(CHECKS)/cases/targets_slvt_heavy.txt; status=$$?; cat $(CHECKS)/cases/targets_slvt_heavy.txt; exit $$status)
	grep -q '^FAIL  slvt_share' $(CHECKS)/cases/targets_slvt_heavy.txt
	$(call expect_failure,python3 checks/targets.py --stage place --def tests/cases/targets_slvt_heavy.def $(TARGET_INPUTS) \
		$(PLACE_LISTED_MISSES) > $(CHECKS)/cases/targets_listed_miss.txt; status=$$?; cat $(CHECKS)/cases/targets_listed_miss.txt; exit $$status)
	grep -q '^FAIL  slvt_share' $(CHECKS)/cases/targets_listed_miss.txt
	$(call expect_failure,python3 checks/targets.py --stage place --def tests/cases/targets_slvt_heavy.def $(TARGET_INPUTS) \
		--listed-miss 'outline=a case' > $(CHECKS)/cases/targets_listed_pass.txt; status=$$?; cat $(CHECKS)/cases/targets_listed_pass.txt; exit $$status)
	grep -q '^FAIL  listed_miss  *outline passes' $(CHECKS)/cases/targets_listed_pass.txt

check-cases: case-scan-shift case-four-state case-equivalence case-targets

# The sign-off's fault trials write a case into a placed database with this target, and the check
# then reads the database as the flow wrote it
.PHONY: plant-case
plant-case:
	CHECK_CASE=$(CHECK_CASE) $(call layout,plant_case)

clean-checks:
	rm -rf $(CHECKS)

# CONTINUOUS INTEGRATION
# The sign-off command's function checks, the flow through global placement, equivalence, the early
# sign-off run on the placed layout and the project's own checks; the last line counts the steps
.PHONY: ci
ci:
	bash checks/ci.sh

# README PICTURE
# The floorplan in doc/ and the routed picture in runs/ are made by this target and committed with
# the layout they show. KLayout's Python module draws the floorplan.
FLOORPLAN_PYTHON := $(or $(PYTHON_EXE),python3)
.PHONY: doc-picture
doc-picture: $(BUILD)/routed_picture.sig
	$(FLOORPLAN_PYTHON) flow/floorplan_picture.py $(FINAL)/final.def doc/layout.png > $(LOGS)/floorplan_picture.log 2>&1 \
		|| { tail -20 $(LOGS)/floorplan_picture.log; exit 1; }
	IMAGE_WIDTH=900 $(call picture,$(FINAL)/final.def,runs/layout-routed.png,routed)

# A level's routed picture goes into runs/ beside the frozen level's, with its placement and the
# placement's congestion map
ifneq ($(LEVEL),)
.PHONY: level-picture
level-picture: $(BUILD)/routed_picture.sig $(BUILD)/picture.sig
	IMAGE_WIDTH=900 $(call picture,$(FINAL)/final.def,runs/layout-routed-$(LEVEL).png,routed)
	IMAGE_WIDTH=900 $(call picture,$(BUILD)/3_3_place.def,runs/layout-placed-$(LEVEL).png,placed)
endif

# KIT-UPDATE ECO
# The ECO starts from whatever routed database the frozen flow last wrote, and never rebuilds it. The
# kit update writes a run-time copy of the platform with the scaled RC and the list of banned cells,
# and the ECO stage reads the frozen database through that copy.
ECO := build/$(DESIGN)_eco
ECO_PLATFORM := $(ECO)/platform
ECO_FINAL := $(ECO)/final
ECO_START := $(FINAL)/final.odb
KIT_UPDATE := $(addprefix $(ECO_PLATFORM)/,$(KIT_UPDATE_FILES))

.PHONY: eco eco-views eco-timing eco-signoff eco-check case-eco clean-eco

$(ECO)/kit_update.sig: eco/kit_update.tcl $(KIT_UPDATE_INPUTS) FORCE ; $(sign)
$(KIT_UPDATE) &: $(ECO)/kit_update.sig
	tclsh eco/kit_update.tcl $(KIT_PLATFORM) $(ECO_PLATFORM)

# The ECO's stages read the settings with the ECO's own folders
$(ECO)/settings/%.tcl: $(KIT_UPDATE) FORCE
	@BUILD_DIR=$(ECO) PLATFORM_DIR=$(ECO_PLATFORM) LEVEL_SETTINGS= tclsh flow/stage_settings.tcl $@ flow/setup.tcl flow/$*.tcl

ECO_SDC := $(sort sdc/$(DESIGN).common.sdc sdc/$(DESIGN).func.sdc sdc/$(DESIGN).shift.sdc)
$(ECO)/eco.sig: $(ECO_START) $(KIT_UPDATE) flow/eco.tcl flow/setup.tcl $(ECO)/settings/eco.tcl $(ECO_SDC) FORCE
	$(call sign,$(call layout,eco))
$(ECO_FINAL)/final.odb $(ECO_FINAL)/final.v $(ECO_FINAL)/final.spef: $(ECO_FINAL)/final.def ;
$(ECO_FINAL)/final.def: private LOGS := $(ECO)/logs
$(ECO_FINAL)/final.def: $(ECO)/eco.sig
	@mkdir -p $(LOGS)
	BUILD_DIR=$(ECO) PLATFORM_DIR=$(ECO_PLATFORM) ECO_START=$(ECO_START) $(call layout,eco)

$(ECO)/gds.sig: $(ECO_FINAL)/final.def FORCE ; $(call sign,$(call merge_gds,$(ECO_FINAL)/final.def,$(ECO_FINAL)/final.gds))
$(ECO_FINAL)/final.gds: private LOGS := $(ECO)/logs
$(ECO_FINAL)/final.gds: $(ECO)/gds.sig ; $(call merge_gds,$(ECO_FINAL)/final.def,$@)

# The ECO level's hand-off views, written as the frozen level's are
ECO_VIEW_FILES := $(addprefix $(ECO)/views/$(DESIGN),.lef _ss.lib _tt.lib _ff.lib .func.sdc .shift.sdc)

$(ECO)/views.sig: $(ECO_FINAL)/final.def $(ECO_FINAL)/final.gds flow/views.tcl flow/setup.tcl $(TIMER_HOOK) $(ECO)/settings/views.tcl $(SDC) FORCE
	$(call sign,$(call layout,views))
$(ECO_VIEW_FILES): private LOGS := $(ECO)/logs
$(ECO_VIEW_FILES) &: $(ECO)/views.sig
	BUILD_DIR=$(ECO) PLATFORM_DIR=$(ECO_PLATFORM) VIEW=abstract $(call layout,views,_abstract)
	BUILD_DIR=$(ECO) PLATFORM_DIR=$(ECO_PLATFORM) VIEW=ss $(call layout,views,_ss)
	BUILD_DIR=$(ECO) PLATFORM_DIR=$(ECO_PLATFORM) VIEW=tt $(call layout,views,_tt)
	BUILD_DIR=$(ECO) PLATFORM_DIR=$(ECO_PLATFORM) VIEW=ff $(call layout,views,_ff)
	BUILD_DIR=$(ECO) PLATFORM_DIR=$(ECO_PLATFORM) VIEW=sdc MODE=func $(call layout,views,_sdc_func)
	BUILD_DIR=$(ECO) PLATFORM_DIR=$(ECO_PLATFORM) VIEW=sdc MODE=shift $(call layout,views,_sdc_shift)

eco-views: $(ECO_VIEW_FILES)

# No banned cell in the netlist, and the outline, macros and pins as the frozen layout has them
ECO_CHECK = python3 checks/eco_check.py --start-def $(FINAL)/final.def --banned $(ECO_PLATFORM)/banned_cells.txt

$(ECO)/reports/eco_check.rpt: $(ECO_FINAL)/final.def $(ECO_FINAL)/final.v checks/eco_check.py
	$(ECO_CHECK) --def $< --netlist $(ECO_FINAL)/final.v > $@.run; status=$$?; cat $@.run; \
		[ $$status -eq 0 ] && mv $@.run $@

# The SLVT share of the targets, measured on the ECO's final layout with the ECO's own platform
ECO_LEFS := $(patsubst $(PLATFORM_DIR)/%,$(ECO_PLATFORM)/%,$(KIT_LEFS))
ECO_TARGET_CHECK = python3 checks/targets.py --stage eco --lef $(ECO_LEFS)

$(ECO_LEFS): $(KIT_UPDATE) ;
$(ECO)/targets.sig: $(ECO_FINAL)/final.def checks/targets.py $(ECO_LEFS) FORCE ; $(call sign,$(ECO_TARGET_CHECK))
$(ECO)/reports/eco_targets.rpt: $(ECO)/targets.sig
	$(ECO_TARGET_CHECK) --def $(ECO_FINAL)/final.def > $@.run; status=$$?; cat $@.run; \
		[ $$status -eq 0 ] && mv $@.run $@

eco: $(ECO_FINAL)/final.gds $(ECO)/reports/eco_check.rpt $(ECO)/reports/eco_targets.rpt
eco-check: $(ECO)/reports/eco_check.rpt $(ECO)/reports/eco_targets.rpt

eco-timing: eco
	signoff run signoff/$(DESIGN)_eco.toml --only slack,electrical,frozen,equiv -j 4 --out build/signoff/eco_timing

eco-signoff: eco
	signoff run signoff/$(DESIGN)_eco.toml --out build/signoff/$(DESIGN)_eco

case-eco: $(ECO_FINAL)/final.def
	@mkdir -p $(CHECKS)/cases
	awk -f tests/cases/eco_moved_macro.awk $(ECO_FINAL)/final.def > $(CHECKS)/cases/eco_moved_macro.def
	python3 checks/netlist_edit.py --edits tests/cases/eco_banned_inverter.edit $(ECO_FINAL)/final.v $(CHECKS)/cases/eco_banned_inverter.v
	$(call expect_failure,$(ECO_CHECK) --def $(CHECKS)/cases/eco_moved_macro.def --netlist $(CHECKS)/cases/eco_banned_inverter.v \
		> $(CHECKS)/cases/eco_check.txt; status=$$?; cat $(CHECKS)/cases/eco_check.txt; exit $$status)
	grep -q '^FAIL  banned_cells' $(CHECKS)/cases/eco_check.txt
	grep -q '^FAIL  macros' $(CHECKS)/cases/eco_check.txt
	grep -q '^FAIL  pins' $(CHECKS)/cases/eco_check.txt
	awk -f tests/cases/eco_slvt_swapped.awk $(ECO_FINAL)/final.def > $(CHECKS)/cases/eco_slvt_swapped.def
	$(call expect_failure,$(ECO_TARGET_CHECK) --def $(CHECKS)/cases/eco_slvt_swapped.def \
		> $(CHECKS)/cases/eco_targets.txt; status=$$?; cat $(CHECKS)/cases/eco_targets.txt; exit $$status)
	grep -q '^FAIL  slvt_share' $(CHECKS)/cases/eco_targets.txt

clean-eco:
	rm -rf $(ECO)

# TIMING MODELS
# Each corner's Liberty model is held to the routed block's own timing under the model's constraints
MODEL_CORNERS := ss tt ff
model_check = python3 checks/model_timing.py $(foreach corner,$(MODEL_CORNERS),--corner $(corner) $(1)/$(DESIGN)_$(corner).lib \
	$(2)/block_$(corner).rpt) > $(2)/model_check.txt; status=$$?; cat $(2)/model_check.txt; exit $$status

.PHONY: model-check eco-model-check case-model

$(CHECKS)/model/block_%.rpt: $(VIEWS)/$(DESIGN)_%.lib checks/model_timing.tcl $(TIMER_HOOK)
	@mkdir -p $(@D)
	$(call model_timing,$(FINAL)/final.odb,$(FINAL)/final.spef,$*,$(BUILD)/views_sdc/$*,$@)

model-check: $(foreach corner,$(MODEL_CORNERS),$(CHECKS)/model/block_$(corner).rpt) checks/model_timing.py
	$(call model_check,$(VIEWS),$(CHECKS)/model)

$(CHECKS)/eco_model/block_%.rpt: $(ECO)/views/$(DESIGN)_%.lib checks/model_timing.tcl $(TIMER_HOOK)
	@mkdir -p $(@D)
	BUILD_DIR=$(ECO) PLATFORM_DIR=$(ECO_PLATFORM) $(call model_timing,$(ECO_FINAL)/final.odb,$(ECO_FINAL)/final.spef,$*,$(ECO)/views_sdc/$*,$@)

eco-model-check: $(foreach corner,$(MODEL_CORNERS),$(CHECKS)/eco_model/block_$(corner).rpt) checks/model_timing.py
	$(call model_check,$(ECO)/views,$(CHECKS)/eco_model)

# The slow model with the rising setup arc of desc_valid 5 ps short
case-model: $(VIEWS)/$(DESIGN)_ss.lib $(CHECKS)/model/block_ss.rpt
	@mkdir -p $(CHECKS)/cases
	awk -f tests/cases/model_edited_arc.awk $< > $(CHECKS)/cases/model_edited_arc.lib
	$(call expect_failure,python3 checks/model_timing.py --corner ss $(CHECKS)/cases/model_edited_arc.lib $(CHECKS)/model/block_ss.rpt \
		> $(CHECKS)/cases/model_edited_arc.txt; status=$$?; cat $(CHECKS)/cases/model_edited_arc.txt; exit $$status)
	grep -q '^FAIL  ss: rast_\*, desc_\* inputs: clk setup: desc_valid rise' $(CHECKS)/cases/model_edited_arc.txt

# PIN ACCESS
# The level's abstract is placed in a top with one buffer on each signal pin, and the router
# connects them. The report runs even when the router stops, because a pin with no access point ends
# the run before any layout is written. The block's origin is a multiple of 0.576 um at R0 so that
# its tracks continue the top's.
PIN_ACCESS_VIEWS := $(VIEWS)
PIN_ACCESS_PLATFORM := $(PLATFORM_DIR)
PIN_ACCESS := $(CHECKS)/pin_access
PIN_ACCESS_LEF := $(PIN_ACCESS_VIEWS)/$(DESIGN).lef

pin_access_trial = rm -rf $(PIN_ACCESS)/$(1) && mkdir -p $(PIN_ACCESS)/$(1) \
	&& python3 tests/pin_access/make_top.py --lef $(PIN_ACCESS_LEF) --netlist $(PIN_ACCESS_VIEWS)/$(DESIGN).v \
	--orientation $(1) --origin $(2) $(3) --output $(PIN_ACCESS)/$(1) \
	&& { PLATFORM_DIR=$(PIN_ACCESS_PLATFORM) $(call pin_access,$(PIN_ACCESS_LEF),$(1),$(2),$(3),$(PIN_ACCESS)/$(1)); routed=$$?; \
	python3 tests/pin_access/pin_report.py $(4) --lef $(PIN_ACCESS_LEF) --placed $(PIN_ACCESS)/$(1)/placed.def \
	--def $(PIN_ACCESS)/$(1)/pinaccess_top.def --drc $(PIN_ACCESS)/$(1)/drc.rpt --log $(PIN_ACCESS)/$(1)/route.log \
	> $(PIN_ACCESS)/$(1)/pin_report.txt; \
	reported=$$?; cat $(PIN_ACCESS)/$(1)/pin_report.txt; [ $$routed -eq 0 ] && [ $$reported -eq 0 ]; }

.PHONY: pin-access pin-access-mx pin-access-my pin-access-drc case-pin-access case-pin-access-my case-pin-access-drc

pin-access: $(PIN_ACCESS_LEF)
	$(call pin_access_trial,R0,25.344,25.344)

# No origin puts both the M4 and the M6 pins on the top's tracks at MX. This one keeps M4 on them and
# leaves M6 8 nm off, and the target fails while the router finds no access to some of those pins.
pin-access-mx: $(PIN_ACCESS_LEF)
	$(call pin_access_trial,MX,25.344,25.014)

# MY keeps the R0 origin. The top's M9 mesh is the one that takes the block's VDD straps at R0 there
# (VDD every 10.8 um, VSS 5.4 um from it), so the trial fails a block whose straps do not mirror.
pin-access-my: $(PIN_ACCESS_LEF)
	$(call pin_access_trial,MY,25.344,25.344,--supply-mesh)

# The ECO level's trials are the same targets on its views, written into its own checks folder
ECO_PIN_ACCESS_TARGETS := eco-pin-access eco-pin-access-mx eco-pin-access-my eco-pin-access-drc
.PHONY: $(ECO_PIN_ACCESS_TARGETS)
$(ECO_PIN_ACCESS_TARGETS):
	$(MAKE) --no-print-directory PIN_ACCESS_VIEWS=$(ECO)/views PIN_ACCESS_PLATFORM=$(ECO_PLATFORM) \
		PIN_ACCESS=$(ECO)/checks/pin_access $(@:eco-%=%)

# The routed trials merged with the block's own GDS, checked by the kit's deck across the block edge
# against the block alone. The target reads the trials as they stand and rebuilds nothing. It takes
# R0, and MY where that trial has been routed.
PIN_ACCESS_GDS := $(PIN_ACCESS_VIEWS)/$(DESIGN).gds
PIN_ACCESS_DRC_ORIENTATIONS ?= R0 $(if $(wildcard $(PIN_ACCESS)/MY/pinaccess_top.def),MY)
pin_access_drc = $(call merged_drc,$(PIN_ACCESS)/$(1)/pinaccess_top.def,$(PIN_ACCESS_LEF),$(PIN_ACCESS_GDS),$(PIN_ACCESS_PLATFORM),$(2))

pin-access-drc:
	failed=0; $(foreach orientation,$(PIN_ACCESS_DRC_ORIENTATIONS), \
		$(call pin_access_drc,$(orientation),$(PIN_ACCESS)/$(orientation)/merged_drc) || failed=1;) exit $$failed

# A copy of the R0 layout with the wiring of desc_valid taken out must fail as unrouted
case-pin-access:
	@mkdir -p $(CHECKS)/cases
	awk '/^    - /{skip = ($$2 == "n_desc_valid")} skip && /^ +(\+ ROUTED|NEW) /{if (/;$$/) print "      ;"; next} {print}' \
		$(PIN_ACCESS)/R0/pinaccess_top.def > $(CHECKS)/cases/pin_access_unrouted.def
	$(call expect_failure,python3 tests/pin_access/pin_report.py --lef $(PIN_ACCESS_LEF) --placed $(PIN_ACCESS)/R0/placed.def \
		--def $(CHECKS)/cases/pin_access_unrouted.def --drc $(PIN_ACCESS)/R0/drc.rpt --log $(PIN_ACCESS)/R0/route.log \
		> $(CHECKS)/cases/pin_access_unrouted.txt; status=$$?; cat $(CHECKS)/cases/pin_access_unrouted.txt; exit $$status)
	grep -q '^FAIL  routed .*, 1 unrouted' $(CHECKS)/cases/pin_access_unrouted.txt

# The ECO level's straps put VSS 2.6 um from VDD, so its MY trial must fail the supply check
case-pin-access-my:
	$(call expect_failure,$(MAKE) --no-print-directory eco-pin-access-my)
	grep -q '^FAIL  supply' $(ECO)/checks/pin_access/MY/pin_report.txt

# A copy of the R0 layout with the wire of desc_valid moved 36 nm off its track must fail on spacing
# to its own pin, which the top alone does not show. The west strip is enough.
case-pin-access-drc:
	@mkdir -p $(CHECKS)/cases
	awk -f tests/cases/pin_access_shifted_wire.awk $(PIN_ACCESS)/R0/pinaccess_top.def > $(CHECKS)/cases/pin_access_shifted_wire.def
	$(call expect_failure,$(call merged_drc,$(CHECKS)/cases/pin_access_shifted_wire.def,$(PIN_ACCESS_LEF),$(PIN_ACCESS_GDS),$(PIN_ACCESS_PLATFORM),$(CHECKS)/cases/pin_access_shifted_wire,--edges west))
	grep -q '^M4\.S\.1 .* top+block .*(desc_valid)' $(CHECKS)/cases/pin_access_shifted_wire.txt

# LEVEL CHECK
# A level has no banned cell in its netlist. One that keeps the released floorplan has the outline,
# macros and pins of the frozen layout, and the compact derivative those of its own floorplan stage.
FROZEN_FINAL_DEF := build/$(DESIGN)/final/final.def
LEVEL_START_DEF := $(if $(filter compact,$(LEVEL)),$(BUILD)/2_5_pdn.def,$(FROZEN_FINAL_DEF))
ifneq ($(LEVEL),)
.PHONY: level-check level-checks
$(BUILD)/reports/level_check.rpt: $(FINAL)/final.def $(FINAL)/final.v $(LEVEL_START_DEF) checks/eco_check.py
	python3 checks/eco_check.py --start-def $(LEVEL_START_DEF) --banned $(PLATFORM_DIR)/banned_cells.txt \
		--def $(FINAL)/final.def --netlist $(FINAL)/final.v > $@.run; status=$$?; cat $@.run; \
		[ $$status -eq 0 ] && mv $@.run $@

level-check: $(BUILD)/reports/level_check.rpt

ifneq ($(LEVEL_PATCH),)
.PHONY: patch-equivalence case-patch-equivalence

# The patched RTL against rtl/, register by register. The proof reads the RTL copy and no stage of the
# flow, so that a trial that plants another patch restarts no synthesis.
# The low-power patch gates macro clock pins, which the proof holds open: every register and every
# other macro pin must then be equal, and the macro-gates check ties each gate to its port's enable.
# The base patch is proved against the low-power level's RTL, with the macro gates held open on both
# sides, as a copy of rtl/ with the low-power patch alone.
PATCH_PROOF := $(CHECKS)/patch_equivalence
PATCH_PROOF_RTL := $(RTL)
PATCH_REFERENCE := $(RTL_SOURCES)
ifneq ($(filter lowpower spare,$(LEVEL)),)
PATCH_PROOF_RTL := $(filter-out %/hsr_macro_clock_gate.sv,$(RTL)) tests/equivalence/hsr_macro_clock_gate_open.sv
endif
ifeq ($(LEVEL),spare)
REFERENCE_PATCH := lowpower/$(DESIGN)_lowpower.patch
REFERENCE_RTL := $(addprefix $(BUILD)/reference_rtl/,$(sort $(notdir $(RTL_SOURCES)) \
	$(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(REFERENCE_PATCH))))
PATCH_REFERENCE := $(filter-out %/hsr_macro_clock_gate.sv,$(REFERENCE_RTL)) tests/equivalence/hsr_macro_clock_gate_open.sv
$(BUILD)/reference_rtl.sig: $(RTL_SOURCES) $(REFERENCE_PATCH) FORCE ; $(sign)
$(REFERENCE_RTL) &: $(BUILD)/reference_rtl.sig
	rm -rf $(BUILD)/reference_rtl && mkdir -p $(BUILD)/reference_rtl && cp $(RTL_SOURCES) $(BUILD)/reference_rtl/ \
		&& patch --quiet --no-backup-if-mismatch -p1 -d $(BUILD)/reference_rtl < $(REFERENCE_PATCH)
endif
$(PATCH_PROOF)/verdict.txt: $(RTL_SOURCES) $(PATCH_PROOF_RTL) $(PATCH_REFERENCE) tools/patch_equivalence.sh tools/tools.mk
	@mkdir -p $(@D)
	$(call patch_equivalence,$(PATCH_PROOF)/run,$(PATCH_PROOF_RTL)) > $@.run; echo $$? > $@.status; cat $@.run
	@status=$$(cat $@.status); if [ $$status -ne 0 ] || [ ! -s $@.run ]; then \
		echo "FAIL  patch equivalence of $(LEVEL_PATCH), status $$status"; exit 1; fi
	mv $@.run $@

patch-equivalence: $(PATCH_PROOF)/verdict.txt

# A patch that leaves the send out of the credit count must fail on a difference, not on a refusal
WRONG_PATCH := $(CHECKS)/cases/patch_credit_send_dropped
case-patch-equivalence: tests/cases/patch_credit_send_dropped.patch $(RTL_SOURCES) tools/patch_equivalence.sh
	rm -rf $(WRONG_PATCH) && mkdir -p $(WRONG_PATCH)/rtl && cp $(RTL_SOURCES) $(WRONG_PATCH)/rtl/ \
		&& patch --quiet --no-backup-if-mismatch -p1 -d $(WRONG_PATCH)/rtl < $<
	$(call expect_failure,$(call patch_equivalence,$(WRONG_PATCH)/run,$(addprefix $(WRONG_PATCH)/rtl/,$(notdir $(RTL_SOURCES))),$(RTL_SOURCES)) \
		> $(WRONG_PATCH)/verdict.txt; echo $$? > $(WRONG_PATCH)/status; cat $(WRONG_PATCH)/verdict.txt; exit $$(cat $(WRONG_PATCH)/status))
	grep -qx 1 $(WRONG_PATCH)/status
endif

# MACRO CLOCK GATES
# On the low-power level and the spare-cell base every macro clock pin but the depth read pins has a
# gate of its own, enabled by that port's own enable and by scan_en, in the synthesized and in the
# final netlist
ifneq ($(filter lowpower spare metalfix,$(LEVEL)),)
.PHONY: macro-gates
MACRO_GATE_FLAGS := --macros $(basename $(notdir $(MACRO_MODELS))) --gate 'ICGx8DC_*' --ungated 'u_depth.*/rclk'
$(CHECKS)/macro_gates_%.txt: $(CHECKS)/%/netlist.v checks/macro_gates.py
	python3 checks/macro_gates.py $< $(MACRO_GATE_FLAGS) > $@.run; status=$$?; grep -E '^(PASS|FAIL)' $@.run; \
		[ $$status -eq 0 ] && mv $@.run $@

macro-gates: $(CHECKS)/macro_gates_synth.txt $(CHECKS)/macro_gates_final.txt
endif

# GATED MACRO CLOCKS IN SIMULATION
# The locked testbench on the level's RTL copy with the macro models' gated-clock check on, as the
# level's extra bench runs it in the sign-off: it fails when a gated macro clock pin rises while its
# port's enable is low. The sign-off's fault trial plants a depth write gate with its test enable
# inverted in the RTL copy.
MACRO_CLOCK_ARGS := +test=workload +macro_clock_check +macro_clock_ungated=u_depth_ram.u_macro.rclk +period_ns=1
.PHONY: macro-clock-check
macro-clock-check:
	@mkdir -p $(CHECKS)
	$(call simulate,$(RTL) $(GATE_MODELS) $(MACRO_MODELS) tb/hsr_ref_model.sv tb/silvereye_hsr_tb.sv \
		--top silvereye_hsr_tb $(MACRO_CLOCK_ARGS),$(CHECKS)/macro_clock_check.log) \
		&& ! grep -q '^ERROR' $(CHECKS)/macro_clock_check.log \
		|| { grep -m3 -A1 '^ERROR' $(CHECKS)/macro_clock_check.log; exit 1; }

# The project's own checks on the level: scan shift, four-state, equivalence, targets, the floorplan,
# the level check, the timing models and, on a patched level, the patch's equivalence
# The revision has no floorplan or placement of its own, and starts from the base that its digest holds
LEVEL_CHECK_TARGETS := own-checks check-floorplan level-check model-check $(if $(LEVEL_PATCH),patch-equivalence) \
	$(if $(filter lowpower spare,$(LEVEL)),macro-gates) $(if $(filter spare,$(LEVEL)),spare-check)
ifeq ($(LEVEL),metalfix)
LEVEL_CHECK_TARGETS := base-digest own-checks level-check model-check macro-gates
endif
level-checks:
	status=0; for target in $(LEVEL_CHECK_TARGETS); do \
		$(MAKE) --no-print-directory $$target || status=1; done; exit $$status
endif

# GATED REGISTER CLOCKS IN SIMULATION
# The locked testbench on the level's RTL (rtl/ or the level's copy) with a checker bound to every
# clock-gate cell, as every level's extra bench runs it in the sign-off: it fails when a gated clock rises
# while the cell's enable and the bench's scan_en were both low. The sign-off's fault trials of the frozen
# level, the low-power level and the base plant a D3 register gate whose test enable is inverted at the cell.
REGISTER_CLOCK_CHECKER := tests/clock_gates/clock_gate_check.sv
.PHONY: register-clock-check
register-clock-check:
	@mkdir -p $(CHECKS)
	$(call simulate,$(RTL) $(GATE_MODELS) $(MACRO_MODELS) $(REGISTER_CLOCK_CHECKER) tb/hsr_ref_model.sv tb/silvereye_hsr_tb.sv \
		--top silvereye_hsr_tb +test=workload +period_ns=1,$(CHECKS)/register_clock_check.log) \
		&& ! grep -q '^ERROR' $(CHECKS)/register_clock_check.log \
		|| { grep -m3 -A1 '^ERROR' $(CHECKS)/register_clock_check.log; exit 1; }

# TAG MACRO READS IN SIMULATION
# The locked testbench on the level's RTL with a checker bound to every tag macro, as the extra bench of
# the levels whose macro clocks run free runs it in the sign-off: it fails when a tag macro's read and write
# ports are enabled at the same edge, that is when a buffer that fills is read. The frozen level's fault
# trial plants reads of buffer 0 at every tag read.
TAG_MACRO_CHECKER := tests/macro_reads/tag_macro_check.sv
.PHONY: tag-macro-check
tag-macro-check:
	@mkdir -p $(CHECKS)
	$(call simulate,$(RTL) $(GATE_MODELS) $(MACRO_MODELS) $(TAG_MACRO_CHECKER) tb/hsr_ref_model.sv tb/silvereye_hsr_tb.sv \
		--top silvereye_hsr_tb +test=workload +period_ns=1,$(CHECKS)/tag_macro_check.log) \
		&& ! grep -q '^ERROR' $(CHECKS)/tag_macro_check.log \
		|| { grep -m3 -A1 '^ERROR' $(CHECKS)/tag_macro_check.log; exit 1; }

# 1.1 GHZ SPEED GRADE
# make grade-TARGET runs TARGET of this Makefile for the grade (LEVEL=1100), once the frozen level's
# pin stage, whose pins the grade copies, is built: grade-place, grade-final, grade-views,
# grade-early, grade-level-checks, grade-signoff-timing and so on
GRADE := 1100
GRADE_NAME := $(DESIGN)_$(GRADE)
ifeq ($(LEVEL),)
grade-%:
	$(MAKE) --no-print-directory LEVEL=$(GRADE) $*

# Targets that lay the grade out need the frozen level's pin stage first
GRADE_LAYOUT_TARGETS := floorplan place ci-flow early cts route final views signoff-timing level-check level-checks \
	own-checks targets-final scan-shift scan-shift-final check-floorplan model-check equivalence
$(addprefix grade-,$(GRADE_LAYOUT_TARGETS)): $(BUILD)/2_4_pins.odb
endif

# COMPACT DERIVATIVE
# make compact-TARGET runs TARGET of this Makefile for the derivative (LEVEL=compact): compact-place,
# compact-final, compact-views, compact-early, compact-level-checks and so on. The derivative has its
# own outline and pins, so it needs nothing of the frozen level.
COMPACT_NAME := $(DESIGN)_compact
ifeq ($(LEVEL),)
compact-%:
	$(MAKE) --no-print-directory LEVEL=compact $*
endif

# LOW-POWER LEVEL
# make lowpower-TARGET runs TARGET of this Makefile for the low-power level (LEVEL=lowpower), once the
# frozen level's pin stage, whose pins it copies, is built
LOWPOWER_NAME := $(DESIGN)_lowpower
ifeq ($(LEVEL),)
lowpower-%:
	$(MAKE) --no-print-directory LEVEL=lowpower $*

$(addprefix lowpower-,$(GRADE_LAYOUT_TARGETS)): $(BUILD)/2_4_pins.odb
endif

# METAL-ONLY REVISION
# make metalfix-TARGET runs TARGET of this Makefile for revision 2 of the base (LEVEL=metalfix). Its
# RTL and bench are copies with the revision's patches from eco/ applied; sources builds both.
METALFIX_NAME := $(DESIGN)_metalfix
ifeq ($(LEVEL),)
metalfix-%:
	$(MAKE) --no-print-directory LEVEL=metalfix $*
endif

ifeq ($(LEVEL),metalfix)
.PHONY: sources
BENCH_PATCH := eco/$(LEVEL_NAME)_tb.patch
BENCH_SOURCES := tb/hsr_ref_model.sv tb/silvereye_hsr_tb.sv
BENCH := $(addprefix $(BUILD)/,$(BENCH_SOURCES))
$(BUILD)/tb.sig: $(BENCH_SOURCES) $(wildcard $(BENCH_PATCH)) FORCE ; $(sign)
$(BENCH) &: $(BUILD)/tb.sig
	rm -rf $(BUILD)/tb && mkdir -p $(BUILD)/tb && cp $(BENCH_SOURCES) $(BUILD)/tb/ \
		&& patch --quiet --no-backup-if-mismatch -p1 -d $(BUILD)/tb < $(BENCH_PATCH)

sources: $(RTL) $(BENCH)
# The revision's sign-off runs the patched bench copy, so the level's views come with it
views: $(BENCH)

# THE ECO STAGE
# The revision starts from the base's final layout as its digest records it, and stops before any
# change when the base differs. The mapping table is committed; make map writes it again from the
# base and the revision's synthesized netlist, and the stage stops when the committed table differs
# from the one that they give. The stage rewires the spares, routes the new wiring in a scratch
# session and splices it into the patched DEF, whose final views it then writes.
BASE := build/$(DESIGN)_spare
BASE_DIGEST := eco/$(DESIGN)_spare.digest
ECO_MAP := eco/$(LEVEL_NAME).map.tsv
# The mapping reads the cells' logic functions, which are the same at every threshold and corner
MAP_LIBERTY := $(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(KIT_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_RVT_SS_nldm_*.lib.gz))
ECO_WORK := $(BUILD)/eco
.PHONY: base-digest map eco-stage

base-digest:
	python3 eco/digest.py --check $(BASE_DIGEST)

map: $(SYNTH_DIR)/synth.v
	python3 eco/digest.py --check $(BASE_DIGEST)
	python3 eco/metalfix_map.py --base-synth $(BASE)/synth/synth.v --revision-synth $(SYNTH_DIR)/synth.v \
		--base-netlist $(BASE)/final/final.v --base-def $(BASE)/final/final.def --liberty $(MAP_LIBERTY) --output $(ECO_MAP)

# The base's files are inputs too, so that any change to them runs the stage, which then stops
BASE_FILES := $(BASE)/final/final.def $(BASE)/final/final.gds $(BASE)/final/final.v $(BASE)/synth/synth.v
$(BASE_FILES): ;
$(BUILD)/eco.sig: $(BASE_DIGEST) $(BASE_FILES) $(ECO_MAP) $(SYNTH_DIR)/synth.v eco/metalfix.tcl eco/metalfix_final.tcl \
	eco/splice_def.py eco/digest.py eco/metalfix_map.py flow/setup.tcl $(SETTINGS)/eco.tcl $(LEVEL_SDC) $(LEVEL_PLATFORM) FORCE
	$(sign)
$(SETTINGS)/eco.tcl: $(LEVEL_PLATFORM) FORCE
	@tclsh flow/stage_settings.tcl $@ flow/setup.tcl eco/metalfix.tcl eco/metalfix_final.tcl
$(FINAL)/final.def: $(BUILD)/eco.sig
	python3 eco/digest.py --check $(BASE_DIGEST)
	rm -rf $(ECO_WORK) && mkdir -p $(ECO_WORK) $(LOGS)
	python3 eco/metalfix_map.py --base-synth $(BASE)/synth/synth.v --revision-synth $(SYNTH_DIR)/synth.v \
		--base-netlist $(BASE)/final/final.v --base-def $(BASE)/final/final.def --liberty $(MAP_LIBERTY) --output $(ECO_WORK)/map.tsv
	cmp $(ECO_WORK)/map.tsv $(ECO_MAP) || { echo "FAIL  the committed $(ECO_MAP) is not the table that the base and the revision give"; exit 1; }
	ECO_BASE_DEF=$(BASE)/final/final.def ECO_MAP=$(ECO_MAP) ECO_OUT=$(ECO_WORK) $(call layout_script,eco/metalfix.tcl)
	python3 eco/splice_def.py --patched $(ECO_WORK)/patched.def --routed $(ECO_WORK)/scratch_routed.def \
		--nets $(ECO_WORK)/nets.tsv --branches $(ECO_WORK)/branches.tsv --drc $(ECO_WORK)/route_drc.rpt \
		--output $(ECO_WORK)/spliced.def
	ECO_DEF=$(ECO_WORK)/spliced.def $(call layout_script,eco/metalfix_final.tcl)

eco-stage: $(FINAL)/final.def

# The revision's spares and new wiring over the base, drawn into runs/, and its record's figures
.PHONY: revision-picture record
revision-picture: $(FINAL)/final.def
	QT_QPA_PLATFORM=offscreen $(FLOORPLAN_PYTHON) flow/spare_picture.py --def $< --lef $(KIT_LEFS) --map $(ECO_MAP) \
		--nets $(ECO_WORK)/nets.tsv --branches $(ECO_WORK)/branches.tsv --wiring-def $(ECO_WORK)/scratch_routed.def \
		--output runs/layout-metalfix-changes.png

record: $(FINAL)/final.def
	@mkdir -p $(REPORTS)
	python3 eco/metalfix_record.py --eco $(ECO_WORK) --base-def $(BASE)/final/final.def --map $(ECO_MAP) \
		> $(REPORTS)/metalfix_record.txt; status=$$?; cat $(REPORTS)/metalfix_record.txt; exit $$status

# The splice's reading of the router's check, again on the stage's work folder; the sign-off's fault
# trial adds a marker of the stage's first run (an end-of-line keep-out on M2 between a branch and a
# neighbour) to the report, which must then fail
.PHONY: splice-check
splice-check:
	python3 eco/splice_def.py --patched $(ECO_WORK)/patched.def --routed $(ECO_WORK)/scratch_routed.def \
		--nets $(ECO_WORK)/nets.tsv --branches $(ECO_WORK)/branches.tsv --drc $(ECO_WORK)/route_drc.rpt \
		--output $(ECO_WORK)/spliced_check.def
endif

# SPARE-CELL BASE
# make spare-TARGET runs TARGET of this Makefile for the base (LEVEL=spare), once the frozen level's
# pin stage, whose pins it copies, is built
SPARE_NAME := $(DESIGN)_spare
ifeq ($(LEVEL),)
spare-%:
	$(MAKE) --no-print-directory LEVEL=spare $*

$(addprefix spare-,$(GRADE_LAYOUT_TARGETS)): $(BUILD)/2_4_pins.odb
endif

# The spare modules' reach and count by kind, and the revision group's place, on the final layout
ifeq ($(LEVEL),spare)
.PHONY: spare-check case-spare-check
SPARE_CHECK = python3 checks/spares.py --lef $(KIT_LEFS) --reach-um 20 --revision 'u_regs.u_revision.*'
$(REPORTS)/spare_check.rpt: $(FINAL)/final.def checks/spares.py
	$(SPARE_CHECK) --def $< > $@.run; status=$$?; cat $@.run; [ $$status -eq 0 ] && mv $@.run $@

spare-check: $(REPORTS)/spare_check.rpt

# The spare map in runs/, drawn from the final DEF
.PHONY: spare-picture
spare-picture: $(FINAL)/final.def
	QT_QPA_PLATFORM=offscreen $(FLOORPLAN_PYTHON) flow/spare_picture.py --def $< --lef $(KIT_LEFS) --output runs/spare-map.png

# The sign-off's fault trial writes the case into the final DEF itself
.PHONY: drop-spare-module
drop-spare-module:
	python3 checks/spares.py --lef $(KIT_LEFS) --drop-widest --def $(FINAL)/final.def --write-def $(FINAL)/final.def.case
	mv $(FINAL)/final.def.case $(FINAL)/final.def

# A layout without the module whose loss leaves a standard cell farthest from the rest must fail on reach
case-spare-check: $(FINAL)/final.def
	@mkdir -p $(CHECKS)/cases
	python3 checks/spares.py --lef $(KIT_LEFS) --drop-widest --def $< --write-def $(CHECKS)/cases/spare_module_dropped.def
	$(call expect_failure,$(SPARE_CHECK) --def $(CHECKS)/cases/spare_module_dropped.def > $(CHECKS)/cases/spare_check.txt; \
		status=$$?; cat $(CHECKS)/cases/spare_check.txt; exit $$status)
	grep -q '^FAIL  reach' $(CHECKS)/cases/spare_check.txt
endif

# WORST PATHS FOR THE RELEASE RECORD
# The five worst setup paths at SS, overall and from register to register on clk, and the five worst
# hold paths at FF, on the parasitics that the level's last whole sign-off run extracted (or the run in
# WORST_PATHS_RUN), with the paths through a revision's new nets
.PHONY: worst-paths eco-worst-paths
WORST_PATHS_RUN ?= build/signoff/$(LEVEL_NAME)
worst-paths:
	@mkdir -p $(REPORTS)
	$(call worst_paths,$(FINAL)/final.odb,$(WORST_PATHS_RUN)/parasitics/SS.spef,ss,$(REPORTS)/worst_paths_ss.txt)
	$(call worst_paths,$(FINAL)/final.odb,$(WORST_PATHS_RUN)/parasitics/FF.spef,ff,$(REPORTS)/worst_paths_ff.txt)
	@cat $(REPORTS)/worst_paths_ss.txt $(REPORTS)/worst_paths_ff.txt

# Worst slew and capacitance margins of each level's last whole sign-off run, and the script's case: a
# slew report cut short must stop it
.PHONY: worst-slews case-worst-slews
worst-slews:
	python3 checks/worst_slews.py

case-worst-slews:
	rm -rf $(CHECKS)/cases/worst_slews && mkdir -p $(CHECKS)/cases/worst_slews
	rsync -am --include='*/' --include='report.json' --include='max_*.rpt' --exclude='*' build/signoff/$(DESIGN) \
		$(CHECKS)/cases/worst_slews/
	head -c 200 build/signoff/$(DESIGN)/timing/func/SS/max_slew.rpt > $(CHECKS)/cases/worst_slews/$(DESIGN)/timing/func/SS/max_slew.rpt
	$(call expect_failure,python3 checks/worst_slews.py --root $(CHECKS)/cases/worst_slews $(DESIGN))

eco-worst-paths:
	@mkdir -p $(ECO)/reports
	BUILD_DIR=$(ECO) PLATFORM_DIR=$(ECO_PLATFORM) \
		$(call worst_paths,$(ECO_FINAL)/final.odb,build/signoff/$(DESIGN)_eco/parasitics/SS.spef,ss,$(ECO)/reports/worst_paths_ss.txt)
	BUILD_DIR=$(ECO) PLATFORM_DIR=$(ECO_PLATFORM) \
		$(call worst_paths,$(ECO_FINAL)/final.odb,build/signoff/$(DESIGN)_eco/parasitics/FF.spef,ff,$(ECO)/reports/worst_paths_ff.txt)
	@cat $(ECO)/reports/worst_paths_ss.txt $(ECO)/reports/worst_paths_ff.txt
