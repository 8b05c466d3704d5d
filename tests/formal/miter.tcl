# Miter of a unit and its changed copy, starting from the unit's reset state (run by yosys -c)

set top $::env(FORMAL_TOP)
set clock $::env(FORMAL_CLOCK)
set reset $::env(FORMAL_RESET)
set loose $::env(FORMAL_LOOSE)

# both sides, each with its registers as outputs
# The registers named in FORMAL_LOOSE are left out, because the copy may hold other values there.
# Every other register must match in every cycle, which makes the equality of the outputs provable
# by induction over a few cycles.
foreach side {gold gate} {
  yosys read_slang --top $top --ignore-assertions {*}$::env(FORMAL_[string toupper $side]_FILES)
  yosys hierarchy -top $top
  yosys proc
  yosys flatten
  yosys opt_expr
  yosys opt_dff -nodffe -nosdff
  yosys opt_clean

  set compared [list w:*]
  foreach name $loose {
    yosys select -assert-count 1 w:$name
    lappend compared w:$name
  }
  for {set index 1} {$index < [llength $loose]} {incr index} {
    lappend compared %u
  }
  if {[llength $loose] > 0} {
    lappend compared %d
  }
  yosys expose -dff {*}$compared

  yosys rename $top $side
  yosys design -stash $side
}

# miter
yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate
yosys miter -equiv -flatten -make_assert gold gate miter
yosys hierarchy -top miter

# Every register must have an asynchronous reset, so that a simulated reset gives the whole start
# state. The reset input stays free afterwards, so a later reset is covered too.
yosys select -assert-none t:\$dff t:\$dffe t:\$sdff t:\$sdffe t:\$adffe t:\$aldff t:\$dlatch
yosys sim -clock in_$clock -resetn in_$reset -rstlen 3 -n 2 -w miter
yosys select -assert-none t:\$adff %x:+\[Q\] t:\$adff %d a:init %d

yosys stat
yosys write_rtlil $::env(FORMAL_OUT)
