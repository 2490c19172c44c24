every clock meets its constraint

## Slice packing

39055 slices in use; 596 hold one flip-flop and no LUT, 1910 one LUT and no flip-flop, 2827 one of each, 17314 are full.

## Control sets per clock

| clock | reset and enable pairs |
|---|---|
| $glbnet$core_clock | 1425 |
| $glbnet$sram_clock | 447 |
| $glbnet$reg_clock | 116 |
| $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN | 105 |
| $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN | 105 |
| $glbnet$link_clk[3]$TRELLIS_IO_IN | 82 |
| $glbnet$link_clk[2]$TRELLIS_IO_IN | 82 |
| $glbnet$link_clk[1]$TRELLIS_IO_IN | 82 |
| $glbnet$link_clk[0]$TRELLIS_IO_IN | 82 |
| $glbnet$link_clk[5]$TRELLIS_IO_IN | 82 |
| $glbnet$link_clk[4]$TRELLIS_IO_IN | 82 |
