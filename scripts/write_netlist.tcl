# Run as: DB=database.odb VERILOG=out.v [SPEF=out.spef] openroad -no_init -exit scripts/write_netlist.tcl
# Writes the database's netlist and, when SPEF is named, the wire parasitics that the placement gives,
# an estimate to stand in for extraction before the level is routed.
if {![info exists ::env(DB)] || ![file exists $::env(DB)]} {
    puts "FAIL write netlist: no database (DB=[expr {[info exists ::env(DB)] ? $::env(DB) : {}}])"
    exit 1
}
read_db $::env(DB)
write_verilog $::env(VERILOG)

if {[info exists ::env(SPEF)]} {
    source scripts/platform.tcl
    suppress_message STA 1212
    foreach file [liberty_files SS] {
        read_liberty $file
    }
    source [platform_dir]/setRC.tcl
    # clock wires as both levels' flows estimate them
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement -spef_file $::env(SPEF)
}
