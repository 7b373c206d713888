# ============================================================================
# hold_share.tcl : area share of hold buffers and delay cells
# ============================================================================
# openroad -no_init -exit scripts/hold_share.tcl, with HOLD_ODB naming the
# database.

set limit_pct 10.0

if {![info exists ::env(HOLD_ODB)] || ![file readable $::env(HOLD_ODB)]} {
  puts "FAIL  hold share: no database (HOLD_ODB=[expr {[info exists ::env(HOLD_ODB)] ? $::env(HOLD_ODB) : {}}])"
  exit 1
}
read_db $::env(HOLD_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL  hold share: $::env(HOLD_ODB) holds no block"
  exit 1
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------
# repair_timing -hold names its buffers hold*, and every delay cell counts
# as hold repair wherever it came from.
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]] || [string match sg13g2_dlygate* [$master getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
}
if {$cell_area == 0.0} {
  puts "FAIL  hold share: no standard cells in $::env(HOLD_ODB)"
  exit 1
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set share [expr {100.0 * $hold_area / $cell_area}]
set figures [format "%d hold cells, %.0f of %.0f um2, %.2f%% (limit %.0f%%)" \
  $hold_cells $hold_area $cell_area $share $limit_pct]
if {$share > $limit_pct} {
  puts "FAIL  hold share: $figures"
  exit 1
}
puts "PASS  hold share: $figures"
