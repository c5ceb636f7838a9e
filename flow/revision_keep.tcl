# REVISION FIELD
# The tie cell of each revision bit keeps its name and its own net through the
# tie fanout repair, so that the spare cell step can set its partner beside it.
set revision_cells 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match {u_core.u_host.u_regs.u_revision.g_bit*} [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
                set_dont_touch [get_nets [[$iterm getNet] getName]]
            }
        }
        incr revision_cells
    }
}
if {$revision_cells != 4} {
    utl::error FLW 569 "found $revision_cells revision bit tie cells, not 4"
}
