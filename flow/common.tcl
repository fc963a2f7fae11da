# Shared kit views and stage handling

set design    $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set flow_dir  [file dirname [file normalize [info script]]]
set kit       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set stage_start [clock milliseconds]

source $flow_dir/$design/settings.tcl

# Read technology and cell views
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach memory $memory_masters {
    read_lef $kit/sg13g2_sram/lef/$memory.lef
}

# Read slow corner timing
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach memory $memory_masters {
    read_liberty $kit/sg13g2_sram/lib/${memory}_slow_1p08V_125C.lib
}

# Read hardened partitions
foreach partition $partition_masters {
    read_lef $::env(PARTITION_DIR)/$partition/$partition.lef
    read_liberty $::env(PARTITION_DIR)/$partition/${partition}_slow.lib
}

proc open_stage {name} {
    global build_dir
    puts "Opening $name"
    read_db $build_dir/$name.odb
    read_timing
}

proc read_timing {} {
    global platform
    read_sdc $::env(SDC)
    source $platform/setRC.tcl
}

proc save_stage {name} {
    global build_dir stage_start
    puts "Writing $name"
    write_db $build_dir/$name.odb
    write_def $build_dir/$name.def
    set seconds [expr {([clock milliseconds] - $stage_start) / 1000.0}]
    puts [format "Stage %s took %.1f s" $name $seconds]
}

proc instances_of {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command compare_names $found]
}

proc compare_names {a b} {
    set names [list [$a getName] [$b getName]]
    if {[$a getName] eq [$b getName]} {
        return 0
    }
    return [expr {[lindex [lsort -dictionary $names] 0] eq [$a getName] ? -1 : 1}]
}

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Scan flop with the same outputs and drive, or nothing for cells that are no plain flop
proc scan_twin {master_name} {
    if {[regexp {^sg13g2_dfrbpq?_[0-9]+$} $master_name]} {
        return [string map {sg13g2_df sg13g2_sdf} $master_name]
    }
    return ""
}

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_name $port]
    }
    return $names
}
