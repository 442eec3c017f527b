# pins of a DEF as {die {x0 y0 x1 y1} pins {NAME {direction D use U shapes {{LAYER x0 y0 x1 y1} ...}}}} in
# database units; reading stops at the end of the PINS section
proc def_pins {file} {
  set in [open $file]
  set die {}
  set pins [dict create]
  set inside 0
  set name {}
  set shapes {}
  while {[gets $in line] >= 0} {
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $line -> x0 y0 x1 y1]} {
      set die [list $x0 $y0 $x1 $y1]
    } elseif {[regexp {^PINS \d+ ;} $line]} {
      set inside 1
    } elseif {[regexp {^END PINS} $line]} {
      break
    } elseif {!$inside} {
      continue
    } elseif {[regexp {^\s*- (\S+) \+ NET \S+ .*\+ DIRECTION (\S+) \+ USE (\S+)} $line -> name direction use]} {
      set name [string map {\\ {}} $name]
      dict set pins $name [dict create direction [string tolower $direction] use [string tolower $use] shapes {}]
      set shapes {}
    } elseif {[regexp {^\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
      lappend shapes [list $layer $x0 $y0 $x1 $y1]
    } elseif {[regexp {^\s*\+ (FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+) ;} $line -> status x y orient]} {
      if {$orient != "N"} {
        error "pin $name is placed $orient; only N is read"
      }
      set placed [dict get $pins $name shapes]
      foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        lappend placed [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
      }
      dict set pins $name shapes $placed
      set shapes {}
    } elseif {[regexp {^\s*\+ (PORT|SPECIAL)\s*$} $line]} {
      continue
    } else {
      error "unread line in the PINS section of $file: $line"
    }
  }
  close $in
  if {$die == {} || ![dict size $pins]} {
    error "$file has no DIEAREA or no pins"
  }
  return [dict create die $die pins $pins]
}
