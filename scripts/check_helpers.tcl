# Progress and stops shared by the checks and hand-off steps

set start_time [clock seconds]

proc progress {text} {
    puts [format "\[%4d s\] %s" [expr {[clock seconds] - $::start_time}] $text]
}

# Stop on anything that keeps the check from running
proc cannot_run {text} {
    puts "FAIL setup: $text"
    puts "RESULT FAIL (the check could not run)"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        cannot_run "$name is not set"
    }
    return [string trim $::env($name)]
}

proc existing {path} {
    if {![file exists $path] || [file size $path] == 0} {
        cannot_run "$path is missing or empty"
    }
    return $path
}
