# one spare group taken out of a spare database: every cell of group GROUP
# (default spare_g24) and the nets that only it used; the spare cell check
# must then fail on the count of groups and on the distance
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set group [expr {[info exists ::env(GROUP)] ? $::env(GROUP) : "spare_g24"}]

set members {}
foreach inst [$block getInsts] {
  if {[string match ${group}_* [$inst getName]]} {
    lappend members $inst
  }
}
if {[llength $members] == 0} {
  puts "no bad input: no cell of $group in $::env(SOURCE_ODB)"
  exit 1
}

# a spare flop sits in a scan chain: its scan input's net takes its loads
# over, so that the chain stays closed without it
set nets {}
foreach inst $members {
  set si [$inst findITerm SI]
  set qn [$inst findITerm QN]
  if {$si ne "NULL" && $qn ne "NULL" && [$si getNet] ne "NULL" && [$qn getNet] ne "NULL"} {
    set upstream [$si getNet]
    set downstream [$qn getNet]
    foreach load [$downstream getITerms] {
      if {[$load getInst] ne $inst} {
        $load disconnect
        $load connect $upstream
      }
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] 1
    }
  }
}
foreach inst $members {
  odb::dbInst_destroy $inst
}
set removed_nets 0
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr removed_nets
  }
}
puts "$group removed: [llength $members] cells, $removed_nets nets"
write_db $::env(BAD_ODB)
