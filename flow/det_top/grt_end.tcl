# The branches take their abstract back before the database is saved (see
# grt_begin.tcl).
set branch_master [[ord::get_db] findMaster det_branch]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "det_branch_grt"} {
        if {![$inst swapMaster $branch_master]} {
            fail "[$inst getName]: the abstract does not fit back"
        }
    }
}
