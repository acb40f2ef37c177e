# BLOCKS THAT WIRES CROSS
# Global routing counts every routing layer over a hardened block as blocked, whether the block uses the layer or
# not. Over the partitions that left M7, the top's only signal layer there, without capacity: the top's first
# pass put 570,815 of overflow on M3 over the partitions with 0.64% of M7's tracks in use, and 60,096 in all
# once the partition was read as a plain cell. The masters named in GRT_CROSSABLE_BLOCKS are therefore read as
# plain cells while global routing builds its grid, so that only their own obstructions and pins block it, and
# are blocks again before anything else runs.
proc with_crossable_blocks {body} {
    set masters {}
    if {[info exists ::env(GRT_CROSSABLE_BLOCKS)]} {
        foreach name $::env(GRT_CROSSABLE_BLOCKS) {
            set master [[ord::get_db] findMaster $name]
            if {$master eq "NULL" || ![$master isBlock]} {
                utl::error FLW 20 "GRT_CROSSABLE_BLOCKS: $name is not a block master"
            }
            $master setType CORE
            lappend masters $master
        }
    }
    catch {uplevel 1 $body} result options
    foreach master $masters { $master setType BLOCK }
    return -options $options $result
}
