# SYNTHESIS
SYNTH_TOOL := gatesyn
synthesize = $(SYNTH_TOOL) tools/synth.tcl $(SYNTH_DIR) $(DESIGN) $(SDC_FUNC) $(RTL) > $(LOGS)/synth.log 2>&1 \
	|| { tail -20 $(LOGS)/synth.log; exit 1; }

# LAYOUT
# The layout tool runs the OpenROAD scripts of flow/, one stage a call
LAYOUT_TOOL := laypnr
layout = $(LAYOUT_TOOL) -exit -no_splash flow/$(1).tcl > $(LOGS)/$(1)$(2).log 2>&1 \
	|| { tail -20 $(LOGS)/$(1)$(2).log; exit 1; }

# PICTURES
# The layout tool draws none, so OpenROAD reads the DEF for them
PICTURE_TOOL := openroad
picture = IMAGE_DEF=$(1) IMAGE_FILE=$(2) QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -exit -no_splash flow/image.tcl \
	> $(LOGS)/image.log 2>&1 || { tail -20 $(LOGS)/image.log; exit 1; }
