# SYNTHESIS
SYNTH_TOOL := gatesyn
synthesize = $(SYNTH_TOOL) tools/synth.tcl $(SYNTH_DIR) $(DESIGN) $(SDC_FUNC) $(RTL) > $(LOGS)/synth.log 2>&1 \
	|| { tail -20 $(LOGS)/synth.log; exit 1; }

# LAYOUT
# The layout tool runs the OpenROAD scripts of flow/, one stage a call
LAYOUT_TOOL := laypnr
layout = $(LAYOUT_TOOL) -exit -no_splash flow/$(1).tcl > $(LOGS)/$(1)$(2).log 2>&1 \
	|| { tail -20 $(LOGS)/$(1)$(2).log; exit 1; }
# A script outside flow/, such as the revision's ECO stage, logged under its own name
layout_script = $(LAYOUT_TOOL) -exit -no_splash $(1) > $(LOGS)/$(basename $(notdir $(1))).log 2>&1 \
	|| { tail -20 $(LOGS)/$(basename $(notdir $(1))).log; exit 1; }

# PICTURES
# The layout tool draws none, so OpenROAD reads the DEF for them
PICTURE_TOOL := openroad
picture = IMAGE_DEF=$(1) IMAGE_FILE=$(2) IMAGE_KIND=$(3) QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -exit -no_splash flow/image.tcl \
	> $(LOGS)/image_$(3).log 2>&1 || { tail -20 $(LOGS)/image_$(3).log; exit 1; }

# GDS
# KLayout merges the kit's cell layouts into the routed DEF, with the open flow's own scripts: the first
# writes a technology file whose LEF paths count from the DEF's folder, the second streams the merge.
GDS_TOOL := klayout
merge_gds = python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	--output $(2:.gds=.lyt) --lef-files $(KIT_LEFS) --reference-dir $(dir $(1)) \
	&& GDS_ALLOW_EMPTY='$(GDS_EMPTY_CELLS)' $(GDS_TOOL) -zz -rd design_name=$(DESIGN) -rd in_def=$(1) \
	-rd in_files="$(KIT_GDS)" -rd seal_file="" -rd out_file=$(2) -rd tech_file=$(2:.gds=.lyt) -rd layer_map="" \
	-r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; exit 1; }

# DRC ACROSS THE BLOCK EDGE
# KLayout runs the kit's deck on a routed pin-access top merged with the block's GDS, and on the block
# alone, in strips across the block edge: routed DEF, abstract, block GDS, platform, output folder and
# further options. The report goes beside the output folder, and the call is false on a failure.
DRC_PYTHON := $(or $(PYTHON_EXE),python3)
merged_drc = { $(DRC_PYTHON) tests/pin_access/merged_drc.py --klayout $(GDS_TOOL) --def $(1) --lef $(2) --block-gds $(3) \
	--kit-lef $(KIT_LEFS) --kit-gds $(KIT_GDS) --tech $(4)/KLayout/asap7.lyt --deck $(4)/drc/asap7.lydrc --threads 4 \
	--output $(5) $(6) > $(5).txt; checked=$$?; cat $(5).txt; [ $$checked -eq 0 ]; }

# OWN CHECKS
# Netlist of a layout database, taps and fill left out
write_netlist = NETLIST_DB=$(1) NETLIST_FILE=$(2) $(LAYOUT_TOOL) -exit -no_splash tools/write_netlist.tcl \
	> $(2:.v=.log) 2>&1 || { tail -20 $(2:.v=.log); exit 1; }

# Clock arrival at the port registers of a database and its parasitics, for one corner
port_clocks = CLOCK_DB=$(1) CLOCK_SPEF=$(4) CLOCK_CORNER=$(2) CLOCK_REPORT=$(3) $(LAYOUT_TOOL) -exit -no_splash tools/port_clocks.tcl \
	> $(3:.rpt=.log) 2>&1 || { tail -20 $(3:.rpt=.log); exit 1; }

# Pin access of a block's abstract, routed in a top with a buffer on each signal pin. A failed run
# returns false rather than ending the shell, so that the report can still read the router's log.
pin_access = PIN_BLOCK_LEF=$(1) PIN_ORIENTATION=$(2) PIN_ORIGIN_X=$(3) PIN_ORIGIN_Y=$(4) PIN_DIR=$(5) \
	$(LAYOUT_TOOL) -exit -no_splash tests/pin_access/route_top.tcl > $(5)/route.log 2>&1 || { tail -20 $(5)/route.log; false; }

# Block-side timing of a routed database under the constraints of its timing model, for one corner
model_timing = MODEL_DB=$(1) MODEL_SPEF=$(2) MODEL_CORNER=$(3) MODEL_SDC_DIR=$(4) MODEL_REPORT=$(5) \
	$(LAYOUT_TOOL) -exit -no_splash checks/model_timing.tcl > $(5:.rpt=.log) 2>&1 || { tail -20 $(5:.rpt=.log); exit 1; }

# Poppy runs in four states. A run passes when it exits 0 and its testbench ends on BENCH PASS.
SIM_TOOL := poppy
simulate = $(SIM_TOOL) sim --timescale 1ns/1ps --threads 4 $(1) > $(2) 2>&1; status=$$?; tail -12 $(2); \
	[ $$status -eq 0 ] && grep -q '^BENCH PASS' $(2)

simulate_four_state = $(call simulate,$(1),$(2))

# gatesyn writes the RTL as the reference, and eqcheck proves the netlist against it
equivalence = tools/equivalence.sh $(1) $(DESIGN) $(2) $(SYNTH_DIR)/stages "$(EQUIVALENCE_LIBERTY)" $(RTL)

# gatesyn writes rtl/ and a level's patched copy as references, and eqcheck pairs their registers by name
patch_equivalence = tools/patch_equivalence.sh $(1) $(DESIGN) "$(EQUIVALENCE_LIBERTY)" "$(or $(3),$(PATCH_REFERENCE))" $(2)

# Worst paths of a routed database for a release record, for one corner
worst_paths = PATHS_DB=$(1) PATHS_SPEF=$(2) PATHS_CORNER=$(3) PATHS_REPORT=$(4) PATHS_TIMER_HOOK=tools/worst_paths_timer.tcl \
	$(LAYOUT_TOOL) -exit -no_splash checks/worst_paths.tcl \
	> $(4:.txt=.log) 2>&1 || { tail -20 $(4:.txt=.log); exit 1; }
