# Power grid

source $::env(FLOW_DIR)/kit.tcl
read_db $out/pins.odb

# Connect supplies of cells and macros
source $::env(FLOW_DIR)/supplies.tcl
set_voltage_domain -name CORE -power VPWR -ground VGND

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Lay met1 rails, met4 straps and met5 straps over the core. The macros block met1 to met4, so the met4 straps
# stop at their halos, and the met5 straps run over them.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $met4_pitch -offset [expr {$met4_pitch / 2}]
add_pdn_stripe -grid core -layer met5 -width $strap_width -pitch $met5_pitch -offset [expr {$met5_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Join each macro's vertical met4 ring strips to the met5 straps that cross them
define_pdn_grid -name sram -macro -cells $sram_master -orient {R0 MX} \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# Keep the supply pins at the straps' west and east ends, and drop the pins that cover whole straps
set dropped 0
foreach net {VPWR VGND} {
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getDX] > 2 * $strap_width * $dbu} {
                    odb::dbBox_destroy $box
                    incr dropped
                }
            }
        }
    }
}
puts "pdn: dropped $dropped supply pins along whole straps"

write_db $out/pdn.odb
