# ------------------------------------------------------------------------------
# final.tcl    Final database, DEF and merged GDS
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/stages.tcl
source flow/names.tcl

# Revision A finishes the detailed route's or the repair stage's database,
# revision B its own (FINAL_INPUT).
set final_input [expr {[info exists ::env(FINAL_INPUT)] && $::env(FINAL_INPUT) ne "" ? $::env(FINAL_INPUT) : "droute"}]
read_db $build_dir/$final_input.odb
set block [ord::get_db_block]

# ==============================================================================
# Database and DEF
# ==============================================================================

rename_nets_apart_from_cells

# Supplies of held cells
# global_connect leaves held (dont_touch) cells alone, so the hold is lifted
# while their supply pins are joined.
set held {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend held $inst
        $inst setDoNotTouch 0
    }
}
global_connect
foreach inst $held { $inst setDoNotTouch 1 }
puts "[llength $held] held cells joined to their supplies"

write_db  $build_dir/final.odb
write_def $build_dir/final.def

# ==============================================================================
# GDS
# ==============================================================================

# The platform's layer file names its LEFs relative to the DEF, and a DEF read
# with the wrong LEFs loses its vias with only a warning. A run-time copy names
# every LEF by its full path.
set stream_dir $build_dir/stream
file mkdir $stream_dir
set lef_files [list $platform_dir/lef/sky130_fd_sc_hd.tlef $platform_dir/lef/sky130_fd_sc_hd_merged.lef \
                    [file normalize $kit_dir/$grid_sram.lef] [file normalize $kit_dir/$lookahead_sram.lef]]
set template [open $platform_dir/sky130hd.lyt]
set layers [read $template]
close $template
set lef_entries [join [lmap lef $lef_files {string cat "<lef-files>" $lef "</lef-files>"}] "\n   "]
set layers [regsub {<lef-files>merged.lef</lef-files>} $layers $lef_entries]
set technology [open $stream_dir/klayout.lyt w]
puts $technology $layers
close $technology

set sram_gds_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds
set gds_files [concat [glob $platform_dir/gds/*.gds] \
                      [list $sram_gds_dir/$grid_sram.gds $sram_gds_dir/$lookahead_sram.gds]]

exec klayout -zz -rd design_name=okehampton_che \
    -rd in_def=[file normalize $build_dir/final.def] \
    -rd in_files=[join $gds_files] -rd seal_file= \
    -rd out_file=[file normalize $build_dir/final.gds] \
    -rd tech_file=[file normalize $stream_dir/klayout.lyt] -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

exec klayout -zz -rd gds=[file normalize $build_dir/final.gds] -r flow/pin_layers.py >@ stdout 2>@ stderr
