# Standard-cell area of the synthesized netlist in um2: the chip area less the SRAMs' Liberty areas.
$NF == "fakeram7_64x256" { macros += $1 * 1517.411 }
$NF == "fakeram7_64x28" { macros += $1 * 75.247 }
/Chip area/ { chip = $NF }
END { printf "%.0f\n", chip - macros }
