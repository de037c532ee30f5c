# TOP SPARE SITES
# Centre x, centre y (um) and clock of each module. The count follows the top's own logic, one module to
# about 500 logic cells as in the partitions, and the modules stand in the channels where release 1.2's
# placement put that logic. The sequencer, port gate and status masks take dense clusters in the south half
# of the channels west and east of slice 1 and under the combiner's west end. The AHB registers and the
# hclk side of the configuration crossing, north-west of the combiner, take hclk flops.
#
# The first spare base placed the sequencer's error counters in the channel west of slice 1, beyond reach
# of the east cluster, so that channel took four more modules. The second overflowed global routing where
# the gather and response buses turn into the north channel beside slice 1 and slice 2, so the modules
# there were taken out.
#
# Release 2.0 left the east edge's scan port buffers 126 um from the nearest module, so the east channel
# takes three, about 48 um apart.
set ::spare_sites {
  252.9   6.0 clk
  252.9  12.0 clk
  252.9  18.0 clk
  252.9  28.0 clk
  252.9  38.0 clk
  252.9  48.0 clk
  240.0   6.0 clk
  265.0   6.0 clk
  285.0   6.0 clk
  405.8   6.0 clk
  405.8  20.0 clk
  252.9  75.0 clk
  129.5   6.0 clk
  129.5  18.0 clk
  129.5  30.0 clk
  129.5  45.0 clk
  252.9 100.0 hclk
  252.9 125.0 hclk
  129.5  70.0 hclk
  129.5  95.0 hclk
  129.5 120.0 hclk
    6.0  75.0 hclk
  100.0 150.0 hclk
  200.0 150.0 hclk
   35.0   6.0 clk
   95.0   6.0 clk
  155.0   6.0 clk
  215.0   6.0 clk
  435.0   6.0 clk
  490.0   6.0 clk
  560.0   6.0 clk
  600.0   6.0 clk
  250.0 150.0 clk
  290.0 150.0 clk
  330.0 150.0 clk
  370.0 150.0 clk
  470.0 150.0 clk
  405.8  60.0 clk
  405.8  85.0 clk
  529.3 140.0 clk
  652.7  30.0 clk
  652.7  78.0 clk
  652.7 126.0 clk
}
