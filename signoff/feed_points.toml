# Supply feed points for the drop check
# Written by scripts/feed_points.py from the final DEF: 10 chip strap pairs at
# y = 178.4 + 200 k um, crossing the TopMetal1 pins.
[power]
sources.VDD = [
  ["TopMetal1", 1032.960, 1173.400],
  ["TopMetal1", 1032.960, 1373.400],
  ["TopMetal1", 1032.960, 1573.400],
  ["TopMetal1", 1032.960, 173.400],
  ["TopMetal1", 1032.960, 1773.400],
  ["TopMetal1", 1032.960, 1973.400],
  ["TopMetal1", 1032.960, 373.400],
  ["TopMetal1", 1032.960, 573.400],
  ["TopMetal1", 1032.960, 773.400],
  ["TopMetal1", 1032.960, 973.400],
  ["TopMetal1", 1108.560, 1173.400],
  ["TopMetal1", 1108.560, 1373.400],
  ["TopMetal1", 1108.560, 1573.400],
  ["TopMetal1", 1108.560, 173.400],
  ["TopMetal1", 1108.560, 1773.400],
  ["TopMetal1", 1108.560, 1973.400],
  ["TopMetal1", 1108.560, 373.400],
  ["TopMetal1", 1108.560, 573.400],
  ["TopMetal1", 1108.560, 773.400],
  ["TopMetal1", 1108.560, 973.400],
  ["TopMetal1", 1184.160, 1173.400],
  ["TopMetal1", 1184.160, 1373.400],
  ["TopMetal1", 1184.160, 1573.400],
  ["TopMetal1", 1184.160, 173.400],
  ["TopMetal1", 1184.160, 1773.400],
  ["TopMetal1", 1184.160, 1973.400],
  ["TopMetal1", 1184.160, 373.400],
  ["TopMetal1", 1184.160, 573.400],
  ["TopMetal1", 1184.160, 773.400],
  ["TopMetal1", 1184.160, 973.400],
  ["TopMetal1", 125.760, 1173.400],
  ["TopMetal1", 125.760, 1373.400],
  ["TopMetal1", 125.760, 1573.400],
  ["TopMetal1", 125.760, 173.400],
  ["TopMetal1", 125.760, 1773.400],
  ["TopMetal1", 125.760, 1973.400],
  ["TopMetal1", 125.760, 373.400],
  ["TopMetal1", 125.760, 573.400],
  ["TopMetal1", 125.760, 773.400],
  ["TopMetal1", 125.760, 973.400],
  ["TopMetal1", 1259.760, 1173.400],
  ["TopMetal1", 1259.760, 1373.400],
  ["TopMetal1", 1259.760, 1573.400],
  ["TopMetal1", 1259.760, 173.400],
  ["TopMetal1", 1259.760, 1773.400],
  ["TopMetal1", 1259.760, 1973.400],
  ["TopMetal1", 1259.760, 373.400],
  ["TopMetal1", 1259.760, 573.400],
  ["TopMetal1", 1259.760, 773.400],
  ["TopMetal1", 1259.760, 973.400],
  ["TopMetal1", 1335.360, 1173.400],
  ["TopMetal1", 1335.360, 1373.400],
  ["TopMetal1", 1335.360, 1573.400],
  ["TopMetal1", 1335.360, 173.400],
  ["TopMetal1", 1335.360, 1773.400],
  ["TopMetal1", 1335.360, 1973.400],
  ["TopMetal1", 1335.360, 373.400],
  ["TopMetal1", 1335.360, 573.400],
  ["TopMetal1", 1335.360, 773.400],
  ["TopMetal1", 1335.360, 973.400],
  ["TopMetal1", 1410.960, 1173.400],
  ["TopMetal1", 1410.960, 1373.400],
  ["TopMetal1", 1410.960, 1573.400],
  ["TopMetal1", 1410.960, 173.400],
  ["TopMetal1", 1410.960, 1773.400],
  ["TopMetal1", 1410.960, 1973.400],
  ["TopMetal1", 1410.960, 373.400],
  ["TopMetal1", 1410.960, 573.400],
  ["TopMetal1", 1410.960, 773.400],
  ["TopMetal1", 1410.960, 973.400],
  ["TopMetal1", 1486.560, 1173.400],
  ["TopMetal1", 1486.560, 1373.400],
  ["TopMetal1", 1486.560, 1573.400],
  ["TopMetal1", 1486.560, 173.400],
  ["TopMetal1", 1486.560, 1773.400],
  ["TopMetal1", 1486.560, 1973.400],
  ["TopMetal1", 1486.560, 373.400],
  ["TopMetal1", 1486.560, 573.400],
  ["TopMetal1", 1486.560, 773.400],
  ["TopMetal1", 1486.560, 973.400],
  ["TopMetal1", 1562.160, 1173.400],
  ["TopMetal1", 1562.160, 1373.400],
  ["TopMetal1", 1562.160, 1573.400],
  ["TopMetal1", 1562.160, 173.400],
  ["TopMetal1", 1562.160, 1773.400],
  ["TopMetal1", 1562.160, 1973.400],
  ["TopMetal1", 1562.160, 373.400],
  ["TopMetal1", 1562.160, 573.400],
  ["TopMetal1", 1562.160, 773.400],
  ["TopMetal1", 1562.160, 973.400],
  ["TopMetal1", 1637.760, 1173.400],
  ["TopMetal1", 1637.760, 1373.400],
  ["TopMetal1", 1637.760, 1573.400],
  ["TopMetal1", 1637.760, 173.400],
  ["TopMetal1", 1637.760, 1773.400],
  ["TopMetal1", 1637.760, 1973.400],
  ["TopMetal1", 1637.760, 373.400],
  ["TopMetal1", 1637.760, 573.400],
  ["TopMetal1", 1637.760, 773.400],
  ["TopMetal1", 1637.760, 973.400],
  ["TopMetal1", 1713.360, 1173.400],
  ["TopMetal1", 1713.360, 1373.400],
  ["TopMetal1", 1713.360, 1573.400],
  ["TopMetal1", 1713.360, 173.400],
  ["TopMetal1", 1713.360, 1773.400],
  ["TopMetal1", 1713.360, 1973.400],
  ["TopMetal1", 1713.360, 373.400],
  ["TopMetal1", 1713.360, 573.400],
  ["TopMetal1", 1713.360, 773.400],
  ["TopMetal1", 1713.360, 973.400],
  ["TopMetal1", 1788.960, 1173.400],
  ["TopMetal1", 1788.960, 1373.400],
  ["TopMetal1", 1788.960, 1573.400],
  ["TopMetal1", 1788.960, 173.400],
  ["TopMetal1", 1788.960, 1773.400],
  ["TopMetal1", 1788.960, 1973.400],
  ["TopMetal1", 1788.960, 373.400],
  ["TopMetal1", 1788.960, 573.400],
  ["TopMetal1", 1788.960, 773.400],
  ["TopMetal1", 1788.960, 973.400],
  ["TopMetal1", 1864.560, 1173.400],
  ["TopMetal1", 1864.560, 1373.400],
  ["TopMetal1", 1864.560, 1573.400],
  ["TopMetal1", 1864.560, 173.400],
  ["TopMetal1", 1864.560, 1773.400],
  ["TopMetal1", 1864.560, 1973.400],
  ["TopMetal1", 1864.560, 373.400],
  ["TopMetal1", 1864.560, 573.400],
  ["TopMetal1", 1864.560, 773.400],
  ["TopMetal1", 1864.560, 973.400],
  ["TopMetal1", 1940.160, 1173.400],
  ["TopMetal1", 1940.160, 1373.400],
  ["TopMetal1", 1940.160, 1573.400],
  ["TopMetal1", 1940.160, 173.400],
  ["TopMetal1", 1940.160, 1773.400],
  ["TopMetal1", 1940.160, 1973.400],
  ["TopMetal1", 1940.160, 373.400],
  ["TopMetal1", 1940.160, 573.400],
  ["TopMetal1", 1940.160, 773.400],
  ["TopMetal1", 1940.160, 973.400],
  ["TopMetal1", 201.360, 1173.400],
  ["TopMetal1", 201.360, 1373.400],
  ["TopMetal1", 201.360, 1573.400],
  ["TopMetal1", 201.360, 173.400],
  ["TopMetal1", 201.360, 1773.400],
  ["TopMetal1", 201.360, 1973.400],
  ["TopMetal1", 201.360, 373.400],
  ["TopMetal1", 201.360, 573.400],
  ["TopMetal1", 201.360, 773.400],
  ["TopMetal1", 201.360, 973.400],
  ["TopMetal1", 2015.760, 1173.400],
  ["TopMetal1", 2015.760, 1373.400],
  ["TopMetal1", 2015.760, 1573.400],
  ["TopMetal1", 2015.760, 173.400],
  ["TopMetal1", 2015.760, 1773.400],
  ["TopMetal1", 2015.760, 1973.400],
  ["TopMetal1", 2015.760, 373.400],
  ["TopMetal1", 2015.760, 573.400],
  ["TopMetal1", 2015.760, 773.400],
  ["TopMetal1", 2015.760, 973.400],
  ["TopMetal1", 2091.360, 1173.400],
  ["TopMetal1", 2091.360, 1373.400],
  ["TopMetal1", 2091.360, 1573.400],
  ["TopMetal1", 2091.360, 173.400],
  ["TopMetal1", 2091.360, 1773.400],
  ["TopMetal1", 2091.360, 1973.400],
  ["TopMetal1", 2091.360, 373.400],
  ["TopMetal1", 2091.360, 573.400],
  ["TopMetal1", 2091.360, 773.400],
  ["TopMetal1", 2091.360, 973.400],
  ["TopMetal1", 2166.960, 1173.400],
  ["TopMetal1", 2166.960, 1373.400],
  ["TopMetal1", 2166.960, 1573.400],
  ["TopMetal1", 2166.960, 173.400],
  ["TopMetal1", 2166.960, 1773.400],
  ["TopMetal1", 2166.960, 1973.400],
  ["TopMetal1", 2166.960, 373.400],
  ["TopMetal1", 2166.960, 573.400],
  ["TopMetal1", 2166.960, 773.400],
  ["TopMetal1", 2166.960, 973.400],
  ["TopMetal1", 2242.560, 1173.400],
  ["TopMetal1", 2242.560, 1373.400],
  ["TopMetal1", 2242.560, 1573.400],
  ["TopMetal1", 2242.560, 173.400],
  ["TopMetal1", 2242.560, 1773.400],
  ["TopMetal1", 2242.560, 1973.400],
  ["TopMetal1", 2242.560, 373.400],
  ["TopMetal1", 2242.560, 573.400],
  ["TopMetal1", 2242.560, 773.400],
  ["TopMetal1", 2242.560, 973.400],
  ["TopMetal1", 2318.160, 1173.400],
  ["TopMetal1", 2318.160, 1373.400],
  ["TopMetal1", 2318.160, 1573.400],
  ["TopMetal1", 2318.160, 173.400],
  ["TopMetal1", 2318.160, 1773.400],
  ["TopMetal1", 2318.160, 1973.400],
  ["TopMetal1", 2318.160, 373.400],
  ["TopMetal1", 2318.160, 573.400],
  ["TopMetal1", 2318.160, 773.400],
  ["TopMetal1", 2318.160, 973.400],
  ["TopMetal1", 2393.760, 1173.400],
  ["TopMetal1", 2393.760, 1373.400],
  ["TopMetal1", 2393.760, 1573.400],
  ["TopMetal1", 2393.760, 173.400],
  ["TopMetal1", 2393.760, 1773.400],
  ["TopMetal1", 2393.760, 1973.400],
  ["TopMetal1", 2393.760, 373.400],
  ["TopMetal1", 2393.760, 573.400],
  ["TopMetal1", 2393.760, 773.400],
  ["TopMetal1", 2393.760, 973.400],
  ["TopMetal1", 2469.360, 1173.400],
  ["TopMetal1", 2469.360, 1373.400],
  ["TopMetal1", 2469.360, 1573.400],
  ["TopMetal1", 2469.360, 173.400],
  ["TopMetal1", 2469.360, 1773.400],
  ["TopMetal1", 2469.360, 1973.400],
  ["TopMetal1", 2469.360, 373.400],
  ["TopMetal1", 2469.360, 573.400],
  ["TopMetal1", 2469.360, 773.400],
  ["TopMetal1", 2469.360, 973.400],
  ["TopMetal1", 2544.960, 1173.400],
  ["TopMetal1", 2544.960, 1373.400],
  ["TopMetal1", 2544.960, 1573.400],
  ["TopMetal1", 2544.960, 173.400],
  ["TopMetal1", 2544.960, 1773.400],
  ["TopMetal1", 2544.960, 1973.400],
  ["TopMetal1", 2544.960, 373.400],
  ["TopMetal1", 2544.960, 573.400],
  ["TopMetal1", 2544.960, 773.400],
  ["TopMetal1", 2544.960, 973.400],
  ["TopMetal1", 2620.560, 1173.400],
  ["TopMetal1", 2620.560, 1373.400],
  ["TopMetal1", 2620.560, 1573.400],
  ["TopMetal1", 2620.560, 173.400],
  ["TopMetal1", 2620.560, 1773.400],
  ["TopMetal1", 2620.560, 1973.400],
  ["TopMetal1", 2620.560, 373.400],
  ["TopMetal1", 2620.560, 573.400],
  ["TopMetal1", 2620.560, 773.400],
  ["TopMetal1", 2620.560, 973.400],
  ["TopMetal1", 2696.160, 1173.400],
  ["TopMetal1", 2696.160, 1373.400],
  ["TopMetal1", 2696.160, 1573.400],
  ["TopMetal1", 2696.160, 173.400],
  ["TopMetal1", 2696.160, 1773.400],
  ["TopMetal1", 2696.160, 1973.400],
  ["TopMetal1", 2696.160, 373.400],
  ["TopMetal1", 2696.160, 573.400],
  ["TopMetal1", 2696.160, 773.400],
  ["TopMetal1", 2696.160, 973.400],
  ["TopMetal1", 276.960, 1173.400],
  ["TopMetal1", 276.960, 1373.400],
  ["TopMetal1", 276.960, 1573.400],
  ["TopMetal1", 276.960, 173.400],
  ["TopMetal1", 276.960, 1773.400],
  ["TopMetal1", 276.960, 1973.400],
  ["TopMetal1", 276.960, 373.400],
  ["TopMetal1", 276.960, 573.400],
  ["TopMetal1", 276.960, 773.400],
  ["TopMetal1", 276.960, 973.400],
  ["TopMetal1", 2771.760, 1173.400],
  ["TopMetal1", 2771.760, 1373.400],
  ["TopMetal1", 2771.760, 1573.400],
  ["TopMetal1", 2771.760, 173.400],
  ["TopMetal1", 2771.760, 1773.400],
  ["TopMetal1", 2771.760, 1973.400],
  ["TopMetal1", 2771.760, 373.400],
  ["TopMetal1", 2771.760, 573.400],
  ["TopMetal1", 2771.760, 773.400],
  ["TopMetal1", 2771.760, 973.400],
  ["TopMetal1", 2847.360, 1173.400],
  ["TopMetal1", 2847.360, 1373.400],
  ["TopMetal1", 2847.360, 1573.400],
  ["TopMetal1", 2847.360, 173.400],
  ["TopMetal1", 2847.360, 1773.400],
  ["TopMetal1", 2847.360, 1973.400],
  ["TopMetal1", 2847.360, 373.400],
  ["TopMetal1", 2847.360, 573.400],
  ["TopMetal1", 2847.360, 773.400],
  ["TopMetal1", 2847.360, 973.400],
  ["TopMetal1", 2922.960, 1173.400],
  ["TopMetal1", 2922.960, 1373.400],
  ["TopMetal1", 2922.960, 1573.400],
  ["TopMetal1", 2922.960, 173.400],
  ["TopMetal1", 2922.960, 1773.400],
  ["TopMetal1", 2922.960, 1973.400],
  ["TopMetal1", 2922.960, 373.400],
  ["TopMetal1", 2922.960, 573.400],
  ["TopMetal1", 2922.960, 773.400],
  ["TopMetal1", 2922.960, 973.400],
  ["TopMetal1", 2998.560, 1173.400],
  ["TopMetal1", 2998.560, 1373.400],
  ["TopMetal1", 2998.560, 1573.400],
  ["TopMetal1", 2998.560, 173.400],
  ["TopMetal1", 2998.560, 1773.400],
  ["TopMetal1", 2998.560, 1973.400],
  ["TopMetal1", 2998.560, 373.400],
  ["TopMetal1", 2998.560, 573.400],
  ["TopMetal1", 2998.560, 773.400],
  ["TopMetal1", 2998.560, 973.400],
  ["TopMetal1", 3074.160, 1173.400],
  ["TopMetal1", 3074.160, 1373.400],
  ["TopMetal1", 3074.160, 1573.400],
  ["TopMetal1", 3074.160, 173.400],
  ["TopMetal1", 3074.160, 1773.400],
  ["TopMetal1", 3074.160, 1973.400],
  ["TopMetal1", 3074.160, 373.400],
  ["TopMetal1", 3074.160, 573.400],
  ["TopMetal1", 3074.160, 773.400],
  ["TopMetal1", 3074.160, 973.400],
  ["TopMetal1", 3149.760, 1173.400],
  ["TopMetal1", 3149.760, 1373.400],
  ["TopMetal1", 3149.760, 1573.400],
  ["TopMetal1", 3149.760, 173.400],
  ["TopMetal1", 3149.760, 1773.400],
  ["TopMetal1", 3149.760, 1973.400],
  ["TopMetal1", 3149.760, 373.400],
  ["TopMetal1", 3149.760, 573.400],
  ["TopMetal1", 3149.760, 773.400],
  ["TopMetal1", 3149.760, 973.400],
  ["TopMetal1", 352.560, 1173.400],
  ["TopMetal1", 352.560, 1373.400],
  ["TopMetal1", 352.560, 1573.400],
  ["TopMetal1", 352.560, 173.400],
  ["TopMetal1", 352.560, 1773.400],
  ["TopMetal1", 352.560, 1973.400],
  ["TopMetal1", 352.560, 373.400],
  ["TopMetal1", 352.560, 573.400],
  ["TopMetal1", 352.560, 773.400],
  ["TopMetal1", 352.560, 973.400],
  ["TopMetal1", 428.160, 1173.400],
  ["TopMetal1", 428.160, 1373.400],
  ["TopMetal1", 428.160, 1573.400],
  ["TopMetal1", 428.160, 173.400],
  ["TopMetal1", 428.160, 1773.400],
  ["TopMetal1", 428.160, 1973.400],
  ["TopMetal1", 428.160, 373.400],
  ["TopMetal1", 428.160, 573.400],
  ["TopMetal1", 428.160, 773.400],
  ["TopMetal1", 428.160, 973.400],
  ["TopMetal1", 50.160, 1173.400],
  ["TopMetal1", 50.160, 1373.400],
  ["TopMetal1", 50.160, 1573.400],
  ["TopMetal1", 50.160, 173.400],
  ["TopMetal1", 50.160, 1773.400],
  ["TopMetal1", 50.160, 1973.400],
  ["TopMetal1", 50.160, 373.400],
  ["TopMetal1", 50.160, 573.400],
  ["TopMetal1", 50.160, 773.400],
  ["TopMetal1", 50.160, 973.400],
  ["TopMetal1", 503.760, 1173.400],
  ["TopMetal1", 503.760, 1373.400],
  ["TopMetal1", 503.760, 1573.400],
  ["TopMetal1", 503.760, 173.400],
  ["TopMetal1", 503.760, 1773.400],
  ["TopMetal1", 503.760, 1973.400],
  ["TopMetal1", 503.760, 373.400],
  ["TopMetal1", 503.760, 573.400],
  ["TopMetal1", 503.760, 773.400],
  ["TopMetal1", 503.760, 973.400],
  ["TopMetal1", 579.360, 1173.400],
  ["TopMetal1", 579.360, 1373.400],
  ["TopMetal1", 579.360, 1573.400],
  ["TopMetal1", 579.360, 173.400],
  ["TopMetal1", 579.360, 1773.400],
  ["TopMetal1", 579.360, 1973.400],
  ["TopMetal1", 579.360, 373.400],
  ["TopMetal1", 579.360, 573.400],
  ["TopMetal1", 579.360, 773.400],
  ["TopMetal1", 579.360, 973.400],
  ["TopMetal1", 654.960, 1173.400],
  ["TopMetal1", 654.960, 1373.400],
  ["TopMetal1", 654.960, 1573.400],
  ["TopMetal1", 654.960, 173.400],
  ["TopMetal1", 654.960, 1773.400],
  ["TopMetal1", 654.960, 1973.400],
  ["TopMetal1", 654.960, 373.400],
  ["TopMetal1", 654.960, 573.400],
  ["TopMetal1", 654.960, 773.400],
  ["TopMetal1", 654.960, 973.400],
  ["TopMetal1", 730.560, 1173.400],
  ["TopMetal1", 730.560, 1373.400],
  ["TopMetal1", 730.560, 1573.400],
  ["TopMetal1", 730.560, 173.400],
  ["TopMetal1", 730.560, 1773.400],
  ["TopMetal1", 730.560, 1973.400],
  ["TopMetal1", 730.560, 373.400],
  ["TopMetal1", 730.560, 573.400],
  ["TopMetal1", 730.560, 773.400],
  ["TopMetal1", 730.560, 973.400],
  ["TopMetal1", 806.160, 1173.400],
  ["TopMetal1", 806.160, 1373.400],
  ["TopMetal1", 806.160, 1573.400],
  ["TopMetal1", 806.160, 173.400],
  ["TopMetal1", 806.160, 1773.400],
  ["TopMetal1", 806.160, 1973.400],
  ["TopMetal1", 806.160, 373.400],
  ["TopMetal1", 806.160, 573.400],
  ["TopMetal1", 806.160, 773.400],
  ["TopMetal1", 806.160, 973.400],
  ["TopMetal1", 881.760, 1173.400],
  ["TopMetal1", 881.760, 1373.400],
  ["TopMetal1", 881.760, 1573.400],
  ["TopMetal1", 881.760, 173.400],
  ["TopMetal1", 881.760, 1773.400],
  ["TopMetal1", 881.760, 1973.400],
  ["TopMetal1", 881.760, 373.400],
  ["TopMetal1", 881.760, 573.400],
  ["TopMetal1", 881.760, 773.400],
  ["TopMetal1", 881.760, 973.400],
  ["TopMetal1", 957.360, 1173.400],
  ["TopMetal1", 957.360, 1373.400],
  ["TopMetal1", 957.360, 1573.400],
  ["TopMetal1", 957.360, 173.400],
  ["TopMetal1", 957.360, 1773.400],
  ["TopMetal1", 957.360, 1973.400],
  ["TopMetal1", 957.360, 373.400],
  ["TopMetal1", 957.360, 573.400],
  ["TopMetal1", 957.360, 773.400],
  ["TopMetal1", 957.360, 973.400],
  ["TopMetal1", 979.080, 1373.400],
  ["TopMetal1", 979.080, 1573.400],
  ["TopMetal1", 979.080, 1973.400],
  ["TopMetal1", 979.080, 573.400],
  ["TopMetal1", 979.080, 973.400],
]
sources.VSS = [
  ["TopMetal1", 1022.960, 1183.400],
  ["TopMetal1", 1022.960, 1383.400],
  ["TopMetal1", 1022.960, 1583.400],
  ["TopMetal1", 1022.960, 1783.400],
  ["TopMetal1", 1022.960, 183.400],
  ["TopMetal1", 1022.960, 1983.400],
  ["TopMetal1", 1022.960, 383.400],
  ["TopMetal1", 1022.960, 583.400],
  ["TopMetal1", 1022.960, 783.400],
  ["TopMetal1", 1022.960, 983.400],
  ["TopMetal1", 1098.560, 1183.400],
  ["TopMetal1", 1098.560, 1383.400],
  ["TopMetal1", 1098.560, 1583.400],
  ["TopMetal1", 1098.560, 1783.400],
  ["TopMetal1", 1098.560, 183.400],
  ["TopMetal1", 1098.560, 1983.400],
  ["TopMetal1", 1098.560, 383.400],
  ["TopMetal1", 1098.560, 583.400],
  ["TopMetal1", 1098.560, 783.400],
  ["TopMetal1", 1098.560, 983.400],
  ["TopMetal1", 115.760, 1183.400],
  ["TopMetal1", 115.760, 1383.400],
  ["TopMetal1", 115.760, 1583.400],
  ["TopMetal1", 115.760, 1783.400],
  ["TopMetal1", 115.760, 183.400],
  ["TopMetal1", 115.760, 1983.400],
  ["TopMetal1", 115.760, 383.400],
  ["TopMetal1", 115.760, 583.400],
  ["TopMetal1", 115.760, 783.400],
  ["TopMetal1", 115.760, 983.400],
  ["TopMetal1", 1174.160, 1183.400],
  ["TopMetal1", 1174.160, 1383.400],
  ["TopMetal1", 1174.160, 1583.400],
  ["TopMetal1", 1174.160, 1783.400],
  ["TopMetal1", 1174.160, 183.400],
  ["TopMetal1", 1174.160, 1983.400],
  ["TopMetal1", 1174.160, 383.400],
  ["TopMetal1", 1174.160, 583.400],
  ["TopMetal1", 1174.160, 783.400],
  ["TopMetal1", 1174.160, 983.400],
  ["TopMetal1", 1249.760, 1183.400],
  ["TopMetal1", 1249.760, 1383.400],
  ["TopMetal1", 1249.760, 1583.400],
  ["TopMetal1", 1249.760, 1783.400],
  ["TopMetal1", 1249.760, 183.400],
  ["TopMetal1", 1249.760, 1983.400],
  ["TopMetal1", 1249.760, 383.400],
  ["TopMetal1", 1249.760, 583.400],
  ["TopMetal1", 1249.760, 783.400],
  ["TopMetal1", 1249.760, 983.400],
  ["TopMetal1", 1325.360, 1183.400],
  ["TopMetal1", 1325.360, 1383.400],
  ["TopMetal1", 1325.360, 1583.400],
  ["TopMetal1", 1325.360, 1783.400],
  ["TopMetal1", 1325.360, 183.400],
  ["TopMetal1", 1325.360, 1983.400],
  ["TopMetal1", 1325.360, 383.400],
  ["TopMetal1", 1325.360, 583.400],
  ["TopMetal1", 1325.360, 783.400],
  ["TopMetal1", 1325.360, 983.400],
  ["TopMetal1", 1400.960, 1183.400],
  ["TopMetal1", 1400.960, 1383.400],
  ["TopMetal1", 1400.960, 1583.400],
  ["TopMetal1", 1400.960, 1783.400],
  ["TopMetal1", 1400.960, 183.400],
  ["TopMetal1", 1400.960, 1983.400],
  ["TopMetal1", 1400.960, 383.400],
  ["TopMetal1", 1400.960, 583.400],
  ["TopMetal1", 1400.960, 783.400],
  ["TopMetal1", 1400.960, 983.400],
  ["TopMetal1", 1476.560, 1183.400],
  ["TopMetal1", 1476.560, 1383.400],
  ["TopMetal1", 1476.560, 1583.400],
  ["TopMetal1", 1476.560, 1783.400],
  ["TopMetal1", 1476.560, 183.400],
  ["TopMetal1", 1476.560, 1983.400],
  ["TopMetal1", 1476.560, 383.400],
  ["TopMetal1", 1476.560, 583.400],
  ["TopMetal1", 1476.560, 783.400],
  ["TopMetal1", 1476.560, 983.400],
  ["TopMetal1", 1552.160, 1183.400],
  ["TopMetal1", 1552.160, 1383.400],
  ["TopMetal1", 1552.160, 1583.400],
  ["TopMetal1", 1552.160, 1783.400],
  ["TopMetal1", 1552.160, 183.400],
  ["TopMetal1", 1552.160, 1983.400],
  ["TopMetal1", 1552.160, 383.400],
  ["TopMetal1", 1552.160, 583.400],
  ["TopMetal1", 1552.160, 783.400],
  ["TopMetal1", 1552.160, 983.400],
  ["TopMetal1", 1627.760, 1183.400],
  ["TopMetal1", 1627.760, 1383.400],
  ["TopMetal1", 1627.760, 1583.400],
  ["TopMetal1", 1627.760, 1783.400],
  ["TopMetal1", 1627.760, 183.400],
  ["TopMetal1", 1627.760, 1983.400],
  ["TopMetal1", 1627.760, 383.400],
  ["TopMetal1", 1627.760, 583.400],
  ["TopMetal1", 1627.760, 783.400],
  ["TopMetal1", 1627.760, 983.400],
  ["TopMetal1", 1703.360, 1183.400],
  ["TopMetal1", 1703.360, 1383.400],
  ["TopMetal1", 1703.360, 1583.400],
  ["TopMetal1", 1703.360, 1783.400],
  ["TopMetal1", 1703.360, 183.400],
  ["TopMetal1", 1703.360, 1983.400],
  ["TopMetal1", 1703.360, 383.400],
  ["TopMetal1", 1703.360, 583.400],
  ["TopMetal1", 1703.360, 783.400],
  ["TopMetal1", 1703.360, 983.400],
  ["TopMetal1", 1778.960, 1183.400],
  ["TopMetal1", 1778.960, 1383.400],
  ["TopMetal1", 1778.960, 1583.400],
  ["TopMetal1", 1778.960, 1783.400],
  ["TopMetal1", 1778.960, 183.400],
  ["TopMetal1", 1778.960, 1983.400],
  ["TopMetal1", 1778.960, 383.400],
  ["TopMetal1", 1778.960, 583.400],
  ["TopMetal1", 1778.960, 783.400],
  ["TopMetal1", 1778.960, 983.400],
  ["TopMetal1", 1854.560, 1183.400],
  ["TopMetal1", 1854.560, 1383.400],
  ["TopMetal1", 1854.560, 1583.400],
  ["TopMetal1", 1854.560, 1783.400],
  ["TopMetal1", 1854.560, 183.400],
  ["TopMetal1", 1854.560, 1983.400],
  ["TopMetal1", 1854.560, 383.400],
  ["TopMetal1", 1854.560, 583.400],
  ["TopMetal1", 1854.560, 783.400],
  ["TopMetal1", 1854.560, 983.400],
  ["TopMetal1", 191.360, 1183.400],
  ["TopMetal1", 191.360, 1383.400],
  ["TopMetal1", 191.360, 1583.400],
  ["TopMetal1", 191.360, 1783.400],
  ["TopMetal1", 191.360, 183.400],
  ["TopMetal1", 191.360, 1983.400],
  ["TopMetal1", 191.360, 383.400],
  ["TopMetal1", 191.360, 583.400],
  ["TopMetal1", 191.360, 783.400],
  ["TopMetal1", 191.360, 983.400],
  ["TopMetal1", 1930.160, 1183.400],
  ["TopMetal1", 1930.160, 1383.400],
  ["TopMetal1", 1930.160, 1583.400],
  ["TopMetal1", 1930.160, 1783.400],
  ["TopMetal1", 1930.160, 183.400],
  ["TopMetal1", 1930.160, 1983.400],
  ["TopMetal1", 1930.160, 383.400],
  ["TopMetal1", 1930.160, 583.400],
  ["TopMetal1", 1930.160, 783.400],
  ["TopMetal1", 1930.160, 983.400],
  ["TopMetal1", 2005.760, 1183.400],
  ["TopMetal1", 2005.760, 1383.400],
  ["TopMetal1", 2005.760, 1583.400],
  ["TopMetal1", 2005.760, 1783.400],
  ["TopMetal1", 2005.760, 183.400],
  ["TopMetal1", 2005.760, 1983.400],
  ["TopMetal1", 2005.760, 383.400],
  ["TopMetal1", 2005.760, 583.400],
  ["TopMetal1", 2005.760, 783.400],
  ["TopMetal1", 2005.760, 983.400],
  ["TopMetal1", 2081.360, 1183.400],
  ["TopMetal1", 2081.360, 1383.400],
  ["TopMetal1", 2081.360, 1583.400],
  ["TopMetal1", 2081.360, 1783.400],
  ["TopMetal1", 2081.360, 183.400],
  ["TopMetal1", 2081.360, 1983.400],
  ["TopMetal1", 2081.360, 383.400],
  ["TopMetal1", 2081.360, 583.400],
  ["TopMetal1", 2081.360, 783.400],
  ["TopMetal1", 2081.360, 983.400],
  ["TopMetal1", 2156.960, 1183.400],
  ["TopMetal1", 2156.960, 1383.400],
  ["TopMetal1", 2156.960, 1583.400],
  ["TopMetal1", 2156.960, 1783.400],
  ["TopMetal1", 2156.960, 183.400],
  ["TopMetal1", 2156.960, 1983.400],
  ["TopMetal1", 2156.960, 383.400],
  ["TopMetal1", 2156.960, 583.400],
  ["TopMetal1", 2156.960, 783.400],
  ["TopMetal1", 2156.960, 983.400],
  ["TopMetal1", 2232.560, 1183.400],
  ["TopMetal1", 2232.560, 1383.400],
  ["TopMetal1", 2232.560, 1583.400],
  ["TopMetal1", 2232.560, 1783.400],
  ["TopMetal1", 2232.560, 183.400],
  ["TopMetal1", 2232.560, 1983.400],
  ["TopMetal1", 2232.560, 383.400],
  ["TopMetal1", 2232.560, 583.400],
  ["TopMetal1", 2232.560, 783.400],
  ["TopMetal1", 2232.560, 983.400],
  ["TopMetal1", 2308.160, 1183.400],
  ["TopMetal1", 2308.160, 1383.400],
  ["TopMetal1", 2308.160, 1583.400],
  ["TopMetal1", 2308.160, 1783.400],
  ["TopMetal1", 2308.160, 183.400],
  ["TopMetal1", 2308.160, 1983.400],
  ["TopMetal1", 2308.160, 383.400],
  ["TopMetal1", 2308.160, 583.400],
  ["TopMetal1", 2308.160, 783.400],
  ["TopMetal1", 2308.160, 983.400],
  ["TopMetal1", 2383.760, 1183.400],
  ["TopMetal1", 2383.760, 1383.400],
  ["TopMetal1", 2383.760, 1583.400],
  ["TopMetal1", 2383.760, 1783.400],
  ["TopMetal1", 2383.760, 183.400],
  ["TopMetal1", 2383.760, 1983.400],
  ["TopMetal1", 2383.760, 383.400],
  ["TopMetal1", 2383.760, 583.400],
  ["TopMetal1", 2383.760, 783.400],
  ["TopMetal1", 2383.760, 983.400],
  ["TopMetal1", 2459.360, 1183.400],
  ["TopMetal1", 2459.360, 1383.400],
  ["TopMetal1", 2459.360, 1583.400],
  ["TopMetal1", 2459.360, 1783.400],
  ["TopMetal1", 2459.360, 183.400],
  ["TopMetal1", 2459.360, 1983.400],
  ["TopMetal1", 2459.360, 383.400],
  ["TopMetal1", 2459.360, 583.400],
  ["TopMetal1", 2459.360, 783.400],
  ["TopMetal1", 2459.360, 983.400],
  ["TopMetal1", 2534.960, 1183.400],
  ["TopMetal1", 2534.960, 1383.400],
  ["TopMetal1", 2534.960, 1583.400],
  ["TopMetal1", 2534.960, 1783.400],
  ["TopMetal1", 2534.960, 183.400],
  ["TopMetal1", 2534.960, 1983.400],
  ["TopMetal1", 2534.960, 383.400],
  ["TopMetal1", 2534.960, 583.400],
  ["TopMetal1", 2534.960, 783.400],
  ["TopMetal1", 2534.960, 983.400],
  ["TopMetal1", 2610.560, 1183.400],
  ["TopMetal1", 2610.560, 1383.400],
  ["TopMetal1", 2610.560, 1583.400],
  ["TopMetal1", 2610.560, 1783.400],
  ["TopMetal1", 2610.560, 183.400],
  ["TopMetal1", 2610.560, 1983.400],
  ["TopMetal1", 2610.560, 383.400],
  ["TopMetal1", 2610.560, 583.400],
  ["TopMetal1", 2610.560, 783.400],
  ["TopMetal1", 2610.560, 983.400],
  ["TopMetal1", 266.960, 1183.400],
  ["TopMetal1", 266.960, 1383.400],
  ["TopMetal1", 266.960, 1583.400],
  ["TopMetal1", 266.960, 1783.400],
  ["TopMetal1", 266.960, 183.400],
  ["TopMetal1", 266.960, 1983.400],
  ["TopMetal1", 266.960, 383.400],
  ["TopMetal1", 266.960, 583.400],
  ["TopMetal1", 266.960, 783.400],
  ["TopMetal1", 266.960, 983.400],
  ["TopMetal1", 2686.160, 1183.400],
  ["TopMetal1", 2686.160, 1383.400],
  ["TopMetal1", 2686.160, 1583.400],
  ["TopMetal1", 2686.160, 1783.400],
  ["TopMetal1", 2686.160, 183.400],
  ["TopMetal1", 2686.160, 1983.400],
  ["TopMetal1", 2686.160, 383.400],
  ["TopMetal1", 2686.160, 583.400],
  ["TopMetal1", 2686.160, 783.400],
  ["TopMetal1", 2686.160, 983.400],
  ["TopMetal1", 2761.760, 1183.400],
  ["TopMetal1", 2761.760, 1383.400],
  ["TopMetal1", 2761.760, 1583.400],
  ["TopMetal1", 2761.760, 1783.400],
  ["TopMetal1", 2761.760, 183.400],
  ["TopMetal1", 2761.760, 1983.400],
  ["TopMetal1", 2761.760, 383.400],
  ["TopMetal1", 2761.760, 583.400],
  ["TopMetal1", 2761.760, 783.400],
  ["TopMetal1", 2761.760, 983.400],
  ["TopMetal1", 2837.360, 1183.400],
  ["TopMetal1", 2837.360, 1383.400],
  ["TopMetal1", 2837.360, 1583.400],
  ["TopMetal1", 2837.360, 1783.400],
  ["TopMetal1", 2837.360, 183.400],
  ["TopMetal1", 2837.360, 1983.400],
  ["TopMetal1", 2837.360, 383.400],
  ["TopMetal1", 2837.360, 583.400],
  ["TopMetal1", 2837.360, 783.400],
  ["TopMetal1", 2837.360, 983.400],
  ["TopMetal1", 2912.960, 1183.400],
  ["TopMetal1", 2912.960, 1383.400],
  ["TopMetal1", 2912.960, 1583.400],
  ["TopMetal1", 2912.960, 1783.400],
  ["TopMetal1", 2912.960, 183.400],
  ["TopMetal1", 2912.960, 1983.400],
  ["TopMetal1", 2912.960, 383.400],
  ["TopMetal1", 2912.960, 583.400],
  ["TopMetal1", 2912.960, 783.400],
  ["TopMetal1", 2912.960, 983.400],
  ["TopMetal1", 2988.560, 1183.400],
  ["TopMetal1", 2988.560, 1383.400],
  ["TopMetal1", 2988.560, 1583.400],
  ["TopMetal1", 2988.560, 1783.400],
  ["TopMetal1", 2988.560, 183.400],
  ["TopMetal1", 2988.560, 1983.400],
  ["TopMetal1", 2988.560, 383.400],
  ["TopMetal1", 2988.560, 583.400],
  ["TopMetal1", 2988.560, 783.400],
  ["TopMetal1", 2988.560, 983.400],
  ["TopMetal1", 3064.160, 1183.400],
  ["TopMetal1", 3064.160, 1383.400],
  ["TopMetal1", 3064.160, 1583.400],
  ["TopMetal1", 3064.160, 1783.400],
  ["TopMetal1", 3064.160, 183.400],
  ["TopMetal1", 3064.160, 1983.400],
  ["TopMetal1", 3064.160, 383.400],
  ["TopMetal1", 3064.160, 583.400],
  ["TopMetal1", 3064.160, 783.400],
  ["TopMetal1", 3064.160, 983.400],
  ["TopMetal1", 3139.760, 1183.400],
  ["TopMetal1", 3139.760, 1383.400],
  ["TopMetal1", 3139.760, 1583.400],
  ["TopMetal1", 3139.760, 1783.400],
  ["TopMetal1", 3139.760, 183.400],
  ["TopMetal1", 3139.760, 1983.400],
  ["TopMetal1", 3139.760, 383.400],
  ["TopMetal1", 3139.760, 583.400],
  ["TopMetal1", 3139.760, 783.400],
  ["TopMetal1", 3139.760, 983.400],
  ["TopMetal1", 342.560, 1183.400],
  ["TopMetal1", 342.560, 1383.400],
  ["TopMetal1", 342.560, 1583.400],
  ["TopMetal1", 342.560, 1783.400],
  ["TopMetal1", 342.560, 183.400],
  ["TopMetal1", 342.560, 1983.400],
  ["TopMetal1", 342.560, 383.400],
  ["TopMetal1", 342.560, 583.400],
  ["TopMetal1", 342.560, 783.400],
  ["TopMetal1", 342.560, 983.400],
  ["TopMetal1", 40.160, 1183.400],
  ["TopMetal1", 40.160, 1383.400],
  ["TopMetal1", 40.160, 1583.400],
  ["TopMetal1", 40.160, 1783.400],
  ["TopMetal1", 40.160, 183.400],
  ["TopMetal1", 40.160, 1983.400],
  ["TopMetal1", 40.160, 383.400],
  ["TopMetal1", 40.160, 583.400],
  ["TopMetal1", 40.160, 783.400],
  ["TopMetal1", 40.160, 983.400],
  ["TopMetal1", 418.160, 1183.400],
  ["TopMetal1", 418.160, 1383.400],
  ["TopMetal1", 418.160, 1583.400],
  ["TopMetal1", 418.160, 1783.400],
  ["TopMetal1", 418.160, 183.400],
  ["TopMetal1", 418.160, 1983.400],
  ["TopMetal1", 418.160, 383.400],
  ["TopMetal1", 418.160, 583.400],
  ["TopMetal1", 418.160, 783.400],
  ["TopMetal1", 418.160, 983.400],
  ["TopMetal1", 493.760, 1183.400],
  ["TopMetal1", 493.760, 1383.400],
  ["TopMetal1", 493.760, 1583.400],
  ["TopMetal1", 493.760, 1783.400],
  ["TopMetal1", 493.760, 183.400],
  ["TopMetal1", 493.760, 1983.400],
  ["TopMetal1", 493.760, 383.400],
  ["TopMetal1", 493.760, 583.400],
  ["TopMetal1", 493.760, 783.400],
  ["TopMetal1", 493.760, 983.400],
  ["TopMetal1", 569.360, 1183.400],
  ["TopMetal1", 569.360, 1383.400],
  ["TopMetal1", 569.360, 1583.400],
  ["TopMetal1", 569.360, 1783.400],
  ["TopMetal1", 569.360, 183.400],
  ["TopMetal1", 569.360, 1983.400],
  ["TopMetal1", 569.360, 383.400],
  ["TopMetal1", 569.360, 583.400],
  ["TopMetal1", 569.360, 783.400],
  ["TopMetal1", 569.360, 983.400],
  ["TopMetal1", 644.960, 1183.400],
  ["TopMetal1", 644.960, 1383.400],
  ["TopMetal1", 644.960, 1583.400],
  ["TopMetal1", 644.960, 1783.400],
  ["TopMetal1", 644.960, 183.400],
  ["TopMetal1", 644.960, 1983.400],
  ["TopMetal1", 644.960, 383.400],
  ["TopMetal1", 644.960, 583.400],
  ["TopMetal1", 644.960, 783.400],
  ["TopMetal1", 644.960, 983.400],
  ["TopMetal1", 720.560, 1183.400],
  ["TopMetal1", 720.560, 1383.400],
  ["TopMetal1", 720.560, 1583.400],
  ["TopMetal1", 720.560, 1783.400],
  ["TopMetal1", 720.560, 183.400],
  ["TopMetal1", 720.560, 1983.400],
  ["TopMetal1", 720.560, 383.400],
  ["TopMetal1", 720.560, 583.400],
  ["TopMetal1", 720.560, 783.400],
  ["TopMetal1", 720.560, 983.400],
  ["TopMetal1", 796.160, 1183.400],
  ["TopMetal1", 796.160, 1383.400],
  ["TopMetal1", 796.160, 1583.400],
  ["TopMetal1", 796.160, 1783.400],
  ["TopMetal1", 796.160, 183.400],
  ["TopMetal1", 796.160, 1983.400],
  ["TopMetal1", 796.160, 383.400],
  ["TopMetal1", 796.160, 583.400],
  ["TopMetal1", 796.160, 783.400],
  ["TopMetal1", 796.160, 983.400],
  ["TopMetal1", 871.760, 1183.400],
  ["TopMetal1", 871.760, 1383.400],
  ["TopMetal1", 871.760, 1583.400],
  ["TopMetal1", 871.760, 1783.400],
  ["TopMetal1", 871.760, 183.400],
  ["TopMetal1", 871.760, 1983.400],
  ["TopMetal1", 871.760, 383.400],
  ["TopMetal1", 871.760, 583.400],
  ["TopMetal1", 871.760, 783.400],
  ["TopMetal1", 871.760, 983.400],
  ["TopMetal1", 947.360, 1183.400],
  ["TopMetal1", 947.360, 1383.400],
  ["TopMetal1", 947.360, 1583.400],
  ["TopMetal1", 947.360, 1783.400],
  ["TopMetal1", 947.360, 183.400],
  ["TopMetal1", 947.360, 1983.400],
  ["TopMetal1", 947.360, 383.400],
  ["TopMetal1", 947.360, 583.400],
  ["TopMetal1", 947.360, 783.400],
  ["TopMetal1", 947.360, 983.400],
  ["TopMetal1", 992.200, 1383.400],
  ["TopMetal1", 992.200, 1583.400],
  ["TopMetal1", 992.200, 1983.400],
  ["TopMetal1", 992.200, 383.400],
  ["TopMetal1", 992.200, 583.400],
  ["TopMetal1", 992.200, 983.400],
]
