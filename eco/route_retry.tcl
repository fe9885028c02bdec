# Detailed routing of an ECO on a routed database, with the remedy for
# DRT-1231: the router can stop on a pin that has no access point, on a net
# that the ECO did not touch. The nets of each cell that has such a pin then
# lose their wires, get new guides, and the routing runs again, three times
# at most. The pins are read from the database's access points and, where
# none is found there, from the session's log.
proc eco_detailed_route {drc_report} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
      return
    }
    if {![string match *DRT-1231* $message] || $attempt > 3} {
      utl::error FLW 960 "detailed routing failed (attempt $attempt): $message"
    }
    set cells {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        if {[llength [$iterm getPrefAccessPoints]] == 0} {
          dict set cells [$inst getName] 1
        }
      }
    }
    set log_file ""
    if {[info exists ::env(LOG_DIR)] && [info exists ::env(RUN_LOG_NAME_STEM)]} {
      set log_file $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
    }
    if {$log_file ne "" && [file exists $log_file]} {
      set stream [open $log_file]
      foreach line [split [read $stream] "\n"] {
        if {[regexp {DRT-1231\] Pin (\S+)/[^/ ]+ does not have access point} $line -> name]} {
          dict set cells $name 1
        }
      }
      close $stream
    }
    if {[dict size $cells] == 0} {
      utl::error FLW 961 "DRT-1231, and no pin without an access point was found"
    }
    utl::warn FLW 962 "attempt $attempt: DRT-1231; the nets of [dict size $cells] cells are routed again: [lrange [dict keys $cells] 0 9]"
    global_route -start_incremental
    set nets 0
    foreach name [dict keys $cells] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        utl::error FLW 963 "DRT-1231 names $name, which the database lacks"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr nets
        }
      }
    }
    utl::info FLW 964 "$nets nets lost their wires"
    global_route -end_incremental -verbose
  }
}
