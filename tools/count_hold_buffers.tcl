# Hold buffers by stage

# Reads the databases of the stages in HOLD_STAGES (default: cts grt eco)
# under ORB_BUILD and counts the hold buffers in each, by the names that
# repair_timing gives them (hold1, or u_backend/hold2 inside a module of the
# netlist's hierarchy): those present, those new since the stage before, and
# of each the ones whose loads are only scan inputs (the SI pin of an SDFH
# flop, directly or through further hold buffers). Stages without a
# database are reported as missing.
#
#   ORB_BUILD=build/orb openroad -no_init -no_splash -exit tools/count_hold_buffers.tcl

set hold_name {(^|/)hold[0-9]+$}

proc fail {message} {
  puts "count_hold_buffers: $message"
  exit 1
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc is_hold_buffer {inst} {
  return [regexp $::hold_name [$inst getName]]
}

# 1 when every load of the buffer's output is a scan input, directly or
# through hold buffers
proc drives_only_scan {inst} {
  set net [output_net $inst]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return 0
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    set load [$iterm getInst]
    if {[string match SDFH* [[$load getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    if {[is_hold_buffer $load] && [drives_only_scan $load]} {
      continue
    }
    return 0
  }
  return [expr {$loads > 0}]
}

# hold buffer names of a database, each with 1 when it drives only scan inputs
proc hold_buffers {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set buffers [dict create]
  foreach inst [$block getInsts] {
    if {[is_hold_buffer $inst]} {
      dict set buffers [$inst getName] [drives_only_scan $inst]
    }
  }
  odb::dbDatabase_destroy $db
  return $buffers
}

proc scan_count {buffers} {
  set count 0
  dict for {name scan} $buffers {
    incr count $scan
  }
  return $count
}

set stages [expr {[info exists ::env(HOLD_STAGES)] ? $::env(HOLD_STAGES) : {cts grt eco}}]
if {![info exists ::env(ORB_BUILD)]} {
  fail "ORB_BUILD is not set"
}

set previous [dict create]
puts [format "%-8s %8s %12s %8s %12s" stage present scan_only new new_scan]
foreach stage $stages {
  set path $::env(ORB_BUILD)/$stage/orb_top.odb
  if {![file isfile $path]} {
    puts [format "%-8s missing (%s)" $stage $path]
    continue
  }
  set buffers [hold_buffers $path]
  set new [dict filter $buffers script {name scan} {expr {![dict exists $previous $name]}}]
  puts [format "%-8s %8d %12d %8d %12d" $stage [dict size $buffers] [scan_count $buffers] \
    [dict size $new] [scan_count $new]]
  set previous $buffers
}
