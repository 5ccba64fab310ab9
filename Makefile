DESIGN := silvereye_hsr
BUILD := build/$(DESIGN)
SYNTH_DIR := $(BUILD)/synth
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR
export BUILD_DIR := $(BUILD)

RTL := $(sort $(wildcard rtl/*.sv))
SDC_FUNC := sdc/$(DESIGN).func.sdc
SDC := $(wildcard sdc/*.sdc)
FLOW_COMMON := flow/settings.tcl flow/setup.tcl $(SDC) tools/tools.mk

include tools/tools.mk

.PHONY: all synth floorplan place picture check-floorplan ci-flow early clean FORCE
.DELETE_ON_ERROR:
all: place

# SIGNATURES
# A stage's signature holds a hash of its inputs' contents and is rewritten only when that hash
# changes, so a stage runs again when an input changes and never because of a file date alone.
sign = @mkdir -p $(@D) $(LOGS); sha256sum $(sort $(filter-out FORCE,$^)) | sha256sum > $@.new; \
	if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# SYNTHESIS
$(BUILD)/synth.sig: $(RTL) tools/synth.tcl flow/settings.tcl $(SDC) tools/tools.mk FORCE ; $(sign)
$(SYNTH_DIR)/synth.v: $(BUILD)/synth.sig
	@mkdir -p $(SYNTH_DIR) $(LOGS)
	$(synthesize)

synth: $(SYNTH_DIR)/synth.v

# FLOORPLAN
$(BUILD)/floorplan.sig: $(SYNTH_DIR)/synth.v flow/floorplan.tcl $(FLOW_COMMON) FORCE ; $(sign)
$(BUILD)/2_1_floorplan.odb: $(BUILD)/floorplan.sig ; $(call layout,floorplan)

$(BUILD)/scan_swap.sig: $(BUILD)/2_1_floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON) FORCE ; $(sign)
$(BUILD)/2_2_scan_swap.odb: $(BUILD)/scan_swap.sig ; $(call layout,scan_swap)

$(BUILD)/macros.sig: $(BUILD)/2_2_scan_swap.odb flow/macros.tcl $(FLOW_COMMON) FORCE ; $(sign)
$(BUILD)/2_3_macros.odb: $(BUILD)/macros.sig ; $(call layout,macros)

$(BUILD)/pins.sig: $(BUILD)/2_3_macros.odb flow/pins.tcl $(FLOW_COMMON) FORCE ; $(sign)
$(BUILD)/2_4_pins.odb: $(BUILD)/pins.sig ; $(call layout,pins)

$(BUILD)/pdn.sig: $(BUILD)/2_4_pins.odb flow/pdn.tcl $(FLOW_COMMON) FORCE ; $(sign)
$(BUILD)/2_5_pdn.odb: $(BUILD)/pdn.sig ; $(call layout,pdn)

floorplan: $(BUILD)/2_5_pdn.odb

# PLACEMENT
$(BUILD)/place_initial.sig: $(BUILD)/2_5_pdn.odb flow/place_initial.tcl $(FLOW_COMMON) FORCE ; $(sign)
$(BUILD)/3_1_place_initial.odb: $(BUILD)/place_initial.sig ; $(call layout,place_initial)

$(BUILD)/scan_stitch.sig: $(BUILD)/3_1_place_initial.odb flow/scan_stitch.tcl $(FLOW_COMMON) FORCE ; $(sign)
$(BUILD)/3_2_scan_stitch.odb: $(BUILD)/scan_stitch.sig ; $(call layout,scan_stitch)

$(BUILD)/place.sig: $(BUILD)/3_2_scan_stitch.odb flow/place.tcl $(FLOW_COMMON) FORCE ; $(sign)
$(BUILD)/3_3_place.odb: $(BUILD)/place.sig ; $(call layout,place)

$(BUILD)/place_report.sig: $(BUILD)/3_3_place.odb flow/place_report.tcl $(FLOW_COMMON) FORCE ; $(sign)
$(REPORTS)/place_func_summary.rpt: $(BUILD)/place_report.sig
	MODE=func $(call layout,place_report,_func)
	MODE=shift $(call layout,place_report,_shift)

place: $(REPORTS)/place_func_summary.rpt

# PICTURE
$(BUILD)/picture.sig: $(BUILD)/3_3_place.odb flow/image.tcl flow/settings.tcl FORCE ; $(sign)
$(BUILD)/placed.png: $(BUILD)/picture.sig ; $(call picture,$(BUILD)/3_3_place.def,$@)

picture: $(BUILD)/placed.png

# CHECKS
# ci-flow fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro
# or an unconnected supply, and on any miss of the floorplan and scan targets
$(BUILD)/place_checks.sig: $(BUILD)/3_3_place.odb flow/place_checks.tcl $(FLOW_COMMON) FORCE ; $(sign)
$(REPORTS)/place_checks.rpt: $(BUILD)/place_checks.sig
	MODE=shift $(call layout,place_checks,_shift)
	MODE=func $(call layout,place_checks,_func)
	cat $(REPORTS)/place_checks_func.rpt $(REPORTS)/place_checks_shift.rpt > $@

# The floorplan is held to its targets at the start (utilization) and once placed (scan chains too).
# CHECK_CASE names a script that breaks the design on purpose, such as those in tests/cases/.
$(BUILD)/check_floorplan.sig: $(BUILD)/2_5_pdn.odb $(BUILD)/3_3_place.odb flow/check_floorplan.tcl $(FLOW_COMMON) FORCE ; $(sign)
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
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/3_3_place.def

clean:
	rm -rf $(BUILD)
