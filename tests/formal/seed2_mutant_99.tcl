# Miter of the EFM front end and its changed copy, with the chip's reset and register logic around it
# (run by yosys -c). The unchanged front end comes from FORMAL_GOLD (a folder of RTL), the changed one
# and the logic around it from FORMAL_GATE. Every register of the two front ends except pin_valid is an
# output of the miter, so that each must match in every cycle; pin_valid may differ, since the mutant
# leaves it out of the reset.

set gold $::env(FORMAL_GOLD)
set gate $::env(FORMAL_GATE)
set cells $::env(FORMAL_CELLS)

foreach side {gold gate} {
  set folder [set $side]
  yosys read_slang --top efm_frontend --ignore-assertions $folder/efm_table.sv $folder/efm_framer.sv $folder/efm_frontend.sv
  yosys hierarchy -top efm_frontend
  yosys proc
  yosys flatten
  yosys opt_expr
  yosys opt_dff -nodffe -nosdff
  yosys opt_clean
  yosys select -assert-count 1 w:pin_valid
  # the mutant's pin_valid is the one register with an enable (rst_io_n) in place of a reset
  if {$side eq "gate"} {
    yosys select -assert-count 1 t:\$dffe
  } else {
    yosys select -assert-none t:\$dffe
  }
  yosys expose -dff w:* w:pin_valid %d
  yosys rename efm_frontend $side
  yosys design -stash $side
}

# clocks, resets and soft resets as in the chip, with the kit cells' simulation models
yosys read_slang --top clock_reset $cells $gate/cells/sync_2ff.sv $gate/cells/reset_sync.sv \
  $gate/cells/clock_mux.sv $gate/cells/clock_buffer.sv $gate/clock_reset.sv
yosys hierarchy -top clock_reset
yosys proc
yosys flatten
yosys opt_clean
yosys design -stash resets

# the register file with the SPI shift logic, which holds CHANNEL_RESET
yosys read_slang --top spi_regs --ignore-assertions $cells $gate/berneray_pkg.sv $gate/cells/sync_2ff.sv \
  $gate/spi_slave.sv $gate/spi_regs.sv
yosys hierarchy -top spi_regs
yosys proc
yosys flatten
yosys opt_clean
yosys design -stash registers

yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate
yosys miter -equiv -flatten -make_outputs gold gate miter
yosys design -copy-from resets -as clock_reset clock_reset
yosys design -copy-from registers -as spi_regs spi_regs
yosys stat
yosys write_rtlil $::env(FORMAL_OUT)
