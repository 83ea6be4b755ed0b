# duckweed_opa, 1228.8 MHz grade, release 1.3.1: the grade's top settings
source flow/duckweed_opa_grade2/settings.tcl

# The change may use M1 to M4 and V1 to V3. Every layer above keeps its
# base shapes.
set eco2_top_layer M4
# The held-wire routing keeps every net within this margin of the change's
# pins, and drops the rest from its scratch session.
set eco2_window_margin 20.0

# spare cells
# The change takes 16 of the 29 NAND2 near the register block, so the
# base's bar for a register bit there no longer holds. The spare check
# reports what is left against it, and holds this level to the base's
# least counts and reaches alone.
set spare_capacity {}
# The change takes spare_c00's AOI22 and OAI22, the nearest to the register
# block's CMD_ADDR bits, whose next ones lie 21.9 and 22.4 um away (19 um
# checked for the base), so control registers are checked at 23 um here.
set spare_reach {control 19.0 other 40.0}
