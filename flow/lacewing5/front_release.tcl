# FRONT-END REGION RELEASED
# The region holds the front end during global placement only. Later buffers
# join no group and a region keeps them out, so repair and clock buffers of the
# front end's nets would stand outside it, and the reset net into it became a
# chain of 50 buffers. Once placed, the front end stays by legalization alone.
set block [ord::get_db_block]
set region [$block findRegion front_end]
if {$region eq "NULL"} {
    utl::error FLW 504 "no front-end region to release"
}
set released 0
foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
        $group removeInst $inst
        incr released
    }
    odb::dbGroup_destroy $group
}
odb::dbRegion_destroy $region
utl::info FLW 505 "front-end region released, $released instances placed inside it"

# SPARE CELLS
source [file join [file dirname [info script]] .. spares.tcl]
