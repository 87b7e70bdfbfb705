# =============================================================================
# routed_repair.tcl : laypnr hold repair on the routed layout
# =============================================================================

# Hook after detailed routing. The repair on global routes reaches the hold
# margin by the router's estimate, and extraction then reads some ends a few
# ps short, mostly the SRAM inputs whose data comes from the ungated east
# output registers. Here hold is repaired once more on extracted wires in
# both modes, only at the ends that miss the margin, and the touched nets are
# routed again.
source [file join [file dirname $::env(DESIGN_CONFIG)] modes.tcl]
repair_routed_timing -hold_margin $::env(CDR_ROUTED_HOLD_MARGIN) \
  -hold_args {-hold_missed_only} \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
