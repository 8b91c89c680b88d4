# A spare is known by its connections and never by its name, because a fix
# keeps the name of a spare that it connects.
proc spare_cells {block} {
  # tie cells and their nets
  array set tie_net {}
  set ties {}
  foreach inst [$block getInsts] {
    if {[regexp {^TIE(HI|LO)} [[$inst getMaster] getName]]} {
      lappend ties $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set tie_net([[$iterm getNet] getId]) 1
        }
      }
    }
  }

  # every input but a clock tied, no load on any output
  array set spare {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)} [$master getName]]} {
      continue
    }
    set unused 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
          continue
        }
        if {$net eq "NULL" || ![info exists tie_net([$net getId])]} {
          set unused 0
          break
        }
      } elseif {[$iterm isOutputSignal]} {
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
          set unused 0
          break
        }
      }
    }
    if {$unused} {
      set spare([$inst getId]) $inst
    }
  }

  # tie cells whose every load is a spare
  set tie_spares {}
  foreach inst $ties {
    set loads 0
    set unused 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]] > 0} {
        set unused 0
      }
      foreach load [$net getITerms] {
        if {[$load getInst] eq $inst} {
          continue
        }
        incr loads
        if {![info exists spare([[$load getInst] getId])]} {
          set unused 0
        }
      }
    }
    if {$unused && $loads > 0} {
      lappend tie_spares $inst
    }
  }

  set cells {}
  foreach id [lsort -integer [array names spare]] {
    lappend cells $spare($id)
  }
  return [concat $cells $tie_spares]
}
