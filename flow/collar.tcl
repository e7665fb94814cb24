# COLLAR OUTPUTS
# A level lists its collared SRAM pins as collar_macro_pins {master pin_pattern
# ...}. Synthesis merges the collars of SRAMs that share their inputs, so one
# multiplexer can drive the same pin of several SRAMs.

# COLLAR OUTPUTS IN FUNC HOLD REPAIR
# A collar's multiplexer and the repeaters from it to its SRAM pin carry both the
# functional and the BIST inputs, but func holds the BIST side by case analysis.
# Hold cells put there in func cost bist setup that func cannot see, so while func
# hold is repaired these nets are held, and the repair pads the functional side
# before the multiplexer. The proc returns the nets that it set, to be released.
proc keep_collar_outputs {mode} {
  global collar_macro_pins
  if {$mode ne "func"} {
    return {}
  }
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    foreach {kept_master pattern} $collar_macro_pins {
      if {$master ne $kept_master} { continue }
      foreach iterm [$inst getITerms] {
        if {![string match $pattern [[$iterm getMTerm] getName]]} { continue }
        set net [$iterm getNet]
        while {$net ne "NULL" && ![$net isDoNotTouch]} {
          $net setDoNotTouch 1
          lappend kept $net
          set driver [$net getFirstOutput]
          if {$driver eq "NULL"} { break }
          set cell [$driver getInst]
          if {![regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} { break }
          set net NULL
          foreach term [$cell getITerms] {
            if {[$term isInputSignal]} { set net [$term getNet] }
          }
        }
      }
    }
  }
  puts "collar outputs held in func hold repair: [llength $kept] nets"
  return $kept
}
