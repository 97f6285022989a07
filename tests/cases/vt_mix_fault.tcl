# the faults are made in a database of their own, because the timer crashes on a swap to a master without Liberty
set db [odb::dbDatabase_create]
odb::read_db $db $::env(CHECK_DB)
set block [[$db getChip] getBlock]

set functional {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    lappend functional $inst
  }
}

switch $::env(FAULT) {
  slvt_share {
    # LVT cells go to their SLVT twins until SLVT holds 35% of the cells, above the 32% limit
    set target [expr {int(0.35 * [llength $functional])}]
    set slvt 0
    foreach inst $functional {
      if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
        incr slvt
      }
    }
    foreach inst $functional {
      if {$slvt >= $target} {
        break
      }
      set name [[$inst getMaster] getName]
      if {[regsub {_ASAP7_75t_L$} $name _ASAP7_75t_SL twin_name]} {
        set twin [$db findMaster $twin_name]
        if {$twin ne "NULL" && [$inst swapMaster $twin]} {
          incr slvt
        }
      }
    }
    if {$slvt < $target} {
      error "only $slvt of [llength $functional] cells could be made SLVT"
    }
    puts "[llength $functional] functional cells, $slvt of them SLVT"
  }
  unknown_flavour {
    # one inverter gets a copy of its master under a name without a flavour suffix
    set inverters [lmap inst $functional {expr {[string match INVx1_ASAP7_75t_* [[$inst getMaster] getName]] ? $inst : [continue]}}]
    if {![llength $inverters]} {
      error "no INVx1 cell to change"
    }
    set inst [lindex $inverters 0]
    set master [$inst getMaster]
    set library [odb::dbLib_create $db fault [$db getTech]]
    set copy [odb::dbMaster_create $library INVx1_PLAIN]
    $copy setType CORE
    $copy setWidth [$master getWidth]
    $copy setHeight [$master getHeight]
    $copy setSite [$master getSite]
    foreach terminal [$master getMTerms] {
      odb::dbMTerm_create $copy [$terminal getName] [$terminal getIoType] [$terminal getSigType]
    }
    $copy setFrozen
    if {![$inst swapMaster $copy]} {
      error "[$inst getName] does not take INVx1_PLAIN"
    }
    puts "[$inst getName] is now INVx1_PLAIN"
  }
  default {
    error "unknown fault $::env(FAULT)"
  }
}

odb::write_db $db $::env(FAULT_DB)
