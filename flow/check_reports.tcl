#!/usr/bin/env tclsh
# Holds the flow's reports to their checks. A report or section that is missing fails.

set report_dir [lindex $argv 0]

# report, section, line key, allowed values
set checks {
  scan.rpt               "scan flops"              unreplaced   {0}
  pdn.rpt                "reserved tracks"         too_close    {0}
  pdn.rpt                "power grid VDD"          pass         {}
  pdn.rpt                "power grid VSS"          pass         {}
  global_place_checks.rpt "unconstrained endpoints" count       {0}
  global_place_checks.rpt "unstitched scan inputs"  count       {*}
  global_place_checks.rpt "unmatched names"         count       {0}
  global_place_checks.rpt "macros"                  count       {0}
  global_place_checks.rpt "supply pins"             unconnected {0}
  global_place_checks.rpt "power grid VDD"          pass        {}
  global_place_checks.rpt "power grid VSS"          pass        {}
  ram_registers.rpt      "RAM read registers"      unmoved      {0}
  place_checks.rpt       "supply pins"             unconnected  {0}
  place_checks.rpt       "power grid VDD"          pass         {}
  place_checks.rpt       "power grid VSS"          pass         {}
}

proc read_sections {path} {
  set sections {}
  set file [open $path]
  set title ""
  foreach line [split [read $file] "\n"] {
    if {[regexp {^== (.*)$} $line -> title]} {
      dict set sections $title {}
    } elseif {$title ne "" && $line ne ""} {
      dict lappend sections $title $line
    }
  }
  close $file
  return $sections
}

set failures {}
foreach {report section key allowed} $checks {
  set path [file join $report_dir $report]
  if {![file exists $path]} {
    lappend failures "$report: missing"
    continue
  }
  set sections [read_sections $path]
  if {![dict exists $sections $section]} {
    lappend failures "$report: section '$section' missing"
    continue
  }
  set lines [dict get $sections $section]
  set found [lsearch -inline -index 0 $lines $key]
  if {$found eq ""} {
    lappend failures "$report: '$section' reads '[lindex $lines 0]', expected '$key'"
    continue
  }
  set value [lindex $found 1]
  if {$allowed ne "*" && $value ne $allowed} {
    lappend failures "$report: '$section' $found"
    foreach line [lrange [lsearch -all -inline -not $lines $found] 0 9] {
      lappend failures "    $line"
    }
    continue
  }
  puts "ok    $report: $section: $found"
}

foreach failure $failures {
  puts "FAIL  $failure"
}
if {[llength $failures]} {
  exit 1
}
