# THE SPARE-CELL BASE
# Read after settings.tcl and settings_lowpower.tcl when the level silvereye_hsr_spare is built. It
# keeps every setting of the low-power level and adds the spare modules and the revision group, which
# the first placement stage places (spares.tcl).

# SPARE MODULES
# Modules stand on a square grid of this pitch over the core, each moved to the nearest free place on
# the standard-cell rows. Where a macro takes a grid point, modules are added until every cell is
# within spare_cover of one, 3 um inside the 20 um reach for the moves of later placement steps.
set spare_pitch 24
set spare_cover 17
set spare_macro_clearance 1.08

# Three rows keep a module under 3 um wide, so that one fits the 4.3 um of free row between two depth
# macros' halos
set spare_module_rows 3

# A module holds the kinds that a small change needs, every one allowed by the updated kit: an
# inverter and two buffers for polarity, drive and hold; the two-input gates; the two-level gates
# of two and four inputs (no three-input kind, which the kit bans); two scan flops of the chains'
# kind for a new register; and a tie-low cell that holds every input low until a revision uses it
set spare_kinds {
  INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx4f_ASAP7_75t_R
  NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R
  XOR2x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_R
  AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R
  SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
}
set spare_tie TIELOx1_ASAP7_75t_R

# REVISION GROUP
# The sixteen tie cells of the ID's revision field, which synthesis keeps under their RTL names
set revision_tie_pattern {u_regs.u_revision.*}

# REVISION ECO
# The metal-only revision's stage routes its few nets with the detailed router's threads pinned
set eco_threads 8
set eco_route_iterations 30
