set odb $::env(VIEWS_ODB)
set out $::env(VIEWS_OUT)
# The folders are laid out as a sign-off run writes them, so that flat timing reads placed and routed levels alike.
file mkdir $out/layout $out/parasitics

# LIBRARIES AND DATABASE
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_db $odb
source $::env(PLATFORM_DIR)/setRC.tcl

# NETLIST
# Taps and fill carry no signal and have no Liberty view.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/layout/final.v

# PARASITICS
# The estimator appends the corner to the file name; the files take the sign-off run's corner names.
estimate_parasitics -placement -spef_file $out/parasitics/estimated.spef
foreach {corner name} {slow SS fast FF} {
    file rename -force $out/parasitics/estimated_$corner.spef $out/parasitics/$name.spef
}
puts "views of $odb written to $out"
