# SUPPLY FEED
# Written by signoff/supply_feed.py from the finished layout's DEF. The chip's
# TopMetal2 straps run east-west in VDD and VSS pairs 300 um apart, VDD at
# y = 150 um and VSS 20 um above it, and each source is a TopVia2
# where such a strap crosses a TopMetal1 strap of its own net.
[power]
sources.VDD = [
  ["TopMetal1", 80.16, 150.0], ["TopMetal1", 140.16, 150.0], ["TopMetal1", 200.16, 150.0], ["TopMetal1", 260.16, 150.0],
  ["TopMetal1", 320.16, 150.0], ["TopMetal1", 380.16, 150.0], ["TopMetal1", 440.16, 150.0], ["TopMetal1", 500.16, 150.0],
  ["TopMetal1", 560.16, 150.0], ["TopMetal1", 620.16, 150.0], ["TopMetal1", 680.16, 150.0], ["TopMetal1", 740.16, 150.0],
  ["TopMetal1", 800.16, 150.0], ["TopMetal1", 860.16, 150.0], ["TopMetal1", 920.16, 150.0], ["TopMetal1", 980.16, 150.0],
  ["TopMetal1", 1040.16, 150.0], ["TopMetal1", 1100.16, 150.0], ["TopMetal1", 1160.16, 150.0], ["TopMetal1", 1220.16, 150.0],
  ["TopMetal1", 1280.16, 150.0], ["TopMetal1", 1340.16, 150.0], ["TopMetal1", 1400.16, 150.0], ["TopMetal1", 1460.16, 150.0],
  ["TopMetal1", 1520.16, 150.0], ["TopMetal1", 1580.16, 150.0], ["TopMetal1", 1640.16, 150.0], ["TopMetal1", 1700.16, 150.0],
  ["TopMetal1", 1760.16, 150.0], ["TopMetal1", 1820.16, 150.0], ["TopMetal1", 1880.16, 150.0], ["TopMetal1", 1940.16, 150.0],
  ["TopMetal1", 2000.16, 150.0], ["TopMetal1", 2060.16, 150.0], ["TopMetal1", 2120.16, 150.0], ["TopMetal1", 2180.16, 150.0],
  ["TopMetal1", 2240.16, 150.0], ["TopMetal1", 2300.16, 150.0], ["TopMetal1", 2360.16, 150.0], ["TopMetal1", 2420.16, 150.0],
  ["TopMetal1", 2480.16, 150.0], ["TopMetal1", 2540.16, 150.0], ["TopMetal1", 2600.16, 150.0], ["TopMetal1", 2660.16, 150.0],
  ["TopMetal1", 2720.16, 150.0], ["TopMetal1", 2780.16, 150.0], ["TopMetal1", 2840.16, 150.0], ["TopMetal1", 80.16, 450.0],
  ["TopMetal1", 140.16, 450.0], ["TopMetal1", 200.16, 450.0], ["TopMetal1", 260.16, 450.0], ["TopMetal1", 320.16, 450.0],
  ["TopMetal1", 380.16, 450.0], ["TopMetal1", 440.16, 450.0], ["TopMetal1", 500.16, 450.0], ["TopMetal1", 560.16, 450.0],
  ["TopMetal1", 620.16, 450.0], ["TopMetal1", 680.16, 450.0], ["TopMetal1", 740.16, 450.0], ["TopMetal1", 800.16, 450.0],
  ["TopMetal1", 860.16, 450.0], ["TopMetal1", 920.16, 450.0], ["TopMetal1", 980.16, 450.0], ["TopMetal1", 1040.16, 450.0],
  ["TopMetal1", 1100.16, 450.0], ["TopMetal1", 1160.16, 450.0], ["TopMetal1", 1220.16, 450.0], ["TopMetal1", 1280.16, 450.0],
  ["TopMetal1", 1340.16, 450.0], ["TopMetal1", 1400.16, 450.0], ["TopMetal1", 1460.16, 450.0], ["TopMetal1", 1520.16, 450.0],
  ["TopMetal1", 1580.16, 450.0], ["TopMetal1", 1640.16, 450.0], ["TopMetal1", 1700.16, 450.0], ["TopMetal1", 1760.16, 450.0],
  ["TopMetal1", 1820.16, 450.0], ["TopMetal1", 1880.16, 450.0], ["TopMetal1", 1940.16, 450.0], ["TopMetal1", 2000.16, 450.0],
  ["TopMetal1", 2060.16, 450.0], ["TopMetal1", 2120.16, 450.0], ["TopMetal1", 2180.16, 450.0], ["TopMetal1", 2240.16, 450.0],
  ["TopMetal1", 2300.16, 450.0], ["TopMetal1", 2360.16, 450.0], ["TopMetal1", 2420.16, 450.0], ["TopMetal1", 2480.16, 450.0],
  ["TopMetal1", 2540.16, 450.0], ["TopMetal1", 2600.16, 450.0], ["TopMetal1", 2660.16, 450.0], ["TopMetal1", 2720.16, 450.0],
  ["TopMetal1", 2780.16, 450.0], ["TopMetal1", 2840.16, 450.0], ["TopMetal1", 80.16, 750.0], ["TopMetal1", 140.16, 750.0],
  ["TopMetal1", 200.16, 750.0], ["TopMetal1", 260.16, 750.0], ["TopMetal1", 320.16, 750.0], ["TopMetal1", 380.16, 750.0],
  ["TopMetal1", 440.16, 750.0], ["TopMetal1", 500.16, 750.0], ["TopMetal1", 560.16, 750.0], ["TopMetal1", 620.16, 750.0],
  ["TopMetal1", 680.16, 750.0], ["TopMetal1", 740.16, 750.0], ["TopMetal1", 800.16, 750.0], ["TopMetal1", 860.16, 750.0],
  ["TopMetal1", 920.16, 750.0], ["TopMetal1", 980.16, 750.0], ["TopMetal1", 1040.16, 750.0], ["TopMetal1", 1100.16, 750.0],
  ["TopMetal1", 1160.16, 750.0], ["TopMetal1", 1220.16, 750.0], ["TopMetal1", 1280.16, 750.0], ["TopMetal1", 1340.16, 750.0],
  ["TopMetal1", 1400.16, 750.0], ["TopMetal1", 1460.16, 750.0], ["TopMetal1", 1520.16, 750.0], ["TopMetal1", 1580.16, 750.0],
  ["TopMetal1", 1640.16, 750.0], ["TopMetal1", 1700.16, 750.0], ["TopMetal1", 1760.16, 750.0], ["TopMetal1", 1820.16, 750.0],
  ["TopMetal1", 1880.16, 750.0], ["TopMetal1", 1940.16, 750.0], ["TopMetal1", 2000.16, 750.0], ["TopMetal1", 2060.16, 750.0],
  ["TopMetal1", 2120.16, 750.0], ["TopMetal1", 2180.16, 750.0], ["TopMetal1", 2240.16, 750.0], ["TopMetal1", 2300.16, 750.0],
  ["TopMetal1", 2360.16, 750.0], ["TopMetal1", 2420.16, 750.0], ["TopMetal1", 2480.16, 750.0], ["TopMetal1", 2540.16, 750.0],
  ["TopMetal1", 2600.16, 750.0], ["TopMetal1", 2660.16, 750.0], ["TopMetal1", 2720.16, 750.0], ["TopMetal1", 2780.16, 750.0],
  ["TopMetal1", 2840.16, 750.0], ["TopMetal1", 80.16, 1050.0], ["TopMetal1", 140.16, 1050.0], ["TopMetal1", 200.16, 1050.0],
  ["TopMetal1", 260.16, 1050.0], ["TopMetal1", 320.16, 1050.0], ["TopMetal1", 380.16, 1050.0], ["TopMetal1", 440.16, 1050.0],
  ["TopMetal1", 500.16, 1050.0], ["TopMetal1", 560.16, 1050.0], ["TopMetal1", 620.16, 1050.0], ["TopMetal1", 680.16, 1050.0],
  ["TopMetal1", 740.16, 1050.0], ["TopMetal1", 800.16, 1050.0], ["TopMetal1", 860.16, 1050.0], ["TopMetal1", 920.16, 1050.0],
  ["TopMetal1", 980.16, 1050.0], ["TopMetal1", 1040.16, 1050.0], ["TopMetal1", 1100.16, 1050.0], ["TopMetal1", 1160.16, 1050.0],
  ["TopMetal1", 1220.16, 1050.0], ["TopMetal1", 1280.16, 1050.0], ["TopMetal1", 1340.16, 1050.0], ["TopMetal1", 1400.16, 1050.0],
  ["TopMetal1", 1460.16, 1050.0], ["TopMetal1", 1520.16, 1050.0], ["TopMetal1", 1580.16, 1050.0], ["TopMetal1", 1640.16, 1050.0],
  ["TopMetal1", 1700.16, 1050.0], ["TopMetal1", 1760.16, 1050.0], ["TopMetal1", 1820.16, 1050.0], ["TopMetal1", 1880.16, 1050.0],
  ["TopMetal1", 1940.16, 1050.0], ["TopMetal1", 2000.16, 1050.0], ["TopMetal1", 2060.16, 1050.0], ["TopMetal1", 2120.16, 1050.0],
  ["TopMetal1", 2180.16, 1050.0], ["TopMetal1", 2240.16, 1050.0], ["TopMetal1", 2300.16, 1050.0], ["TopMetal1", 2360.16, 1050.0],
  ["TopMetal1", 2420.16, 1050.0], ["TopMetal1", 2480.16, 1050.0], ["TopMetal1", 2540.16, 1050.0], ["TopMetal1", 2600.16, 1050.0],
  ["TopMetal1", 2660.16, 1050.0], ["TopMetal1", 2720.16, 1050.0], ["TopMetal1", 2780.16, 1050.0], ["TopMetal1", 2840.16, 1050.0],
  ["TopMetal1", 80.16, 1350.0], ["TopMetal1", 140.16, 1350.0], ["TopMetal1", 200.16, 1350.0], ["TopMetal1", 260.16, 1350.0],
  ["TopMetal1", 320.16, 1350.0], ["TopMetal1", 380.16, 1350.0], ["TopMetal1", 440.16, 1350.0], ["TopMetal1", 500.16, 1350.0],
  ["TopMetal1", 560.16, 1350.0], ["TopMetal1", 620.16, 1350.0], ["TopMetal1", 680.16, 1350.0], ["TopMetal1", 740.16, 1350.0],
  ["TopMetal1", 800.16, 1350.0], ["TopMetal1", 860.16, 1350.0], ["TopMetal1", 920.16, 1350.0], ["TopMetal1", 980.16, 1350.0],
  ["TopMetal1", 1040.16, 1350.0], ["TopMetal1", 1100.16, 1350.0], ["TopMetal1", 1160.16, 1350.0], ["TopMetal1", 1220.16, 1350.0],
  ["TopMetal1", 1280.16, 1350.0], ["TopMetal1", 1340.16, 1350.0], ["TopMetal1", 1400.16, 1350.0], ["TopMetal1", 1460.16, 1350.0],
  ["TopMetal1", 1520.16, 1350.0], ["TopMetal1", 1580.16, 1350.0], ["TopMetal1", 1640.16, 1350.0], ["TopMetal1", 1700.16, 1350.0],
  ["TopMetal1", 1760.16, 1350.0], ["TopMetal1", 1820.16, 1350.0], ["TopMetal1", 1880.16, 1350.0], ["TopMetal1", 1940.16, 1350.0],
  ["TopMetal1", 2000.16, 1350.0], ["TopMetal1", 2060.16, 1350.0], ["TopMetal1", 2120.16, 1350.0], ["TopMetal1", 2180.16, 1350.0],
  ["TopMetal1", 2240.16, 1350.0], ["TopMetal1", 2300.16, 1350.0], ["TopMetal1", 2360.16, 1350.0], ["TopMetal1", 2420.16, 1350.0],
  ["TopMetal1", 2480.16, 1350.0], ["TopMetal1", 2540.16, 1350.0], ["TopMetal1", 2600.16, 1350.0], ["TopMetal1", 2660.16, 1350.0],
  ["TopMetal1", 2720.16, 1350.0], ["TopMetal1", 2780.16, 1350.0], ["TopMetal1", 2840.16, 1350.0],
]
sources.VSS = [
  ["TopMetal1", 50.16, 170.0], ["TopMetal1", 110.16, 170.0], ["TopMetal1", 170.16, 170.0], ["TopMetal1", 230.16, 170.0],
  ["TopMetal1", 290.16, 170.0], ["TopMetal1", 350.16, 170.0], ["TopMetal1", 410.16, 170.0], ["TopMetal1", 470.16, 170.0],
  ["TopMetal1", 530.16, 170.0], ["TopMetal1", 590.16, 170.0], ["TopMetal1", 650.16, 170.0], ["TopMetal1", 710.16, 170.0],
  ["TopMetal1", 770.16, 170.0], ["TopMetal1", 830.16, 170.0], ["TopMetal1", 890.16, 170.0], ["TopMetal1", 950.16, 170.0],
  ["TopMetal1", 1010.16, 170.0], ["TopMetal1", 1070.16, 170.0], ["TopMetal1", 1130.16, 170.0], ["TopMetal1", 1190.16, 170.0],
  ["TopMetal1", 1250.16, 170.0], ["TopMetal1", 1310.16, 170.0], ["TopMetal1", 1370.16, 170.0], ["TopMetal1", 1430.16, 170.0],
  ["TopMetal1", 1490.16, 170.0], ["TopMetal1", 1550.16, 170.0], ["TopMetal1", 1610.16, 170.0], ["TopMetal1", 1670.16, 170.0],
  ["TopMetal1", 1730.16, 170.0], ["TopMetal1", 1790.16, 170.0], ["TopMetal1", 1850.16, 170.0], ["TopMetal1", 1910.16, 170.0],
  ["TopMetal1", 1970.16, 170.0], ["TopMetal1", 2030.16, 170.0], ["TopMetal1", 2090.16, 170.0], ["TopMetal1", 2150.16, 170.0],
  ["TopMetal1", 2210.16, 170.0], ["TopMetal1", 2270.16, 170.0], ["TopMetal1", 2330.16, 170.0], ["TopMetal1", 2390.16, 170.0],
  ["TopMetal1", 2450.16, 170.0], ["TopMetal1", 2510.16, 170.0], ["TopMetal1", 2570.16, 170.0], ["TopMetal1", 2630.16, 170.0],
  ["TopMetal1", 2690.16, 170.0], ["TopMetal1", 2750.16, 170.0], ["TopMetal1", 2810.16, 170.0], ["TopMetal1", 50.16, 470.0],
  ["TopMetal1", 110.16, 470.0], ["TopMetal1", 170.16, 470.0], ["TopMetal1", 230.16, 470.0], ["TopMetal1", 290.16, 470.0],
  ["TopMetal1", 350.16, 470.0], ["TopMetal1", 410.16, 470.0], ["TopMetal1", 470.16, 470.0], ["TopMetal1", 530.16, 470.0],
  ["TopMetal1", 590.16, 470.0], ["TopMetal1", 650.16, 470.0], ["TopMetal1", 710.16, 470.0], ["TopMetal1", 770.16, 470.0],
  ["TopMetal1", 830.16, 470.0], ["TopMetal1", 890.16, 470.0], ["TopMetal1", 950.16, 470.0], ["TopMetal1", 1010.16, 470.0],
  ["TopMetal1", 1070.16, 470.0], ["TopMetal1", 1130.16, 470.0], ["TopMetal1", 1190.16, 470.0], ["TopMetal1", 1250.16, 470.0],
  ["TopMetal1", 1310.16, 470.0], ["TopMetal1", 1370.16, 470.0], ["TopMetal1", 1430.16, 470.0], ["TopMetal1", 1490.16, 470.0],
  ["TopMetal1", 1550.16, 470.0], ["TopMetal1", 1610.16, 470.0], ["TopMetal1", 1670.16, 470.0], ["TopMetal1", 1730.16, 470.0],
  ["TopMetal1", 1790.16, 470.0], ["TopMetal1", 1850.16, 470.0], ["TopMetal1", 1910.16, 470.0], ["TopMetal1", 1970.16, 470.0],
  ["TopMetal1", 2030.16, 470.0], ["TopMetal1", 2090.16, 470.0], ["TopMetal1", 2150.16, 470.0], ["TopMetal1", 2210.16, 470.0],
  ["TopMetal1", 2270.16, 470.0], ["TopMetal1", 2330.16, 470.0], ["TopMetal1", 2390.16, 470.0], ["TopMetal1", 2450.16, 470.0],
  ["TopMetal1", 2510.16, 470.0], ["TopMetal1", 2570.16, 470.0], ["TopMetal1", 2630.16, 470.0], ["TopMetal1", 2690.16, 470.0],
  ["TopMetal1", 2750.16, 470.0], ["TopMetal1", 2810.16, 470.0], ["TopMetal1", 50.16, 770.0], ["TopMetal1", 110.16, 770.0],
  ["TopMetal1", 170.16, 770.0], ["TopMetal1", 230.16, 770.0], ["TopMetal1", 290.16, 770.0], ["TopMetal1", 350.16, 770.0],
  ["TopMetal1", 410.16, 770.0], ["TopMetal1", 470.16, 770.0], ["TopMetal1", 530.16, 770.0], ["TopMetal1", 590.16, 770.0],
  ["TopMetal1", 650.16, 770.0], ["TopMetal1", 710.16, 770.0], ["TopMetal1", 770.16, 770.0], ["TopMetal1", 830.16, 770.0],
  ["TopMetal1", 890.16, 770.0], ["TopMetal1", 950.16, 770.0], ["TopMetal1", 1010.16, 770.0], ["TopMetal1", 1070.16, 770.0],
  ["TopMetal1", 1130.16, 770.0], ["TopMetal1", 1190.16, 770.0], ["TopMetal1", 1250.16, 770.0], ["TopMetal1", 1310.16, 770.0],
  ["TopMetal1", 1370.16, 770.0], ["TopMetal1", 1430.16, 770.0], ["TopMetal1", 1490.16, 770.0], ["TopMetal1", 1550.16, 770.0],
  ["TopMetal1", 1610.16, 770.0], ["TopMetal1", 1670.16, 770.0], ["TopMetal1", 1730.16, 770.0], ["TopMetal1", 1790.16, 770.0],
  ["TopMetal1", 1850.16, 770.0], ["TopMetal1", 1910.16, 770.0], ["TopMetal1", 1970.16, 770.0], ["TopMetal1", 2030.16, 770.0],
  ["TopMetal1", 2090.16, 770.0], ["TopMetal1", 2150.16, 770.0], ["TopMetal1", 2210.16, 770.0], ["TopMetal1", 2270.16, 770.0],
  ["TopMetal1", 2330.16, 770.0], ["TopMetal1", 2390.16, 770.0], ["TopMetal1", 2450.16, 770.0], ["TopMetal1", 2510.16, 770.0],
  ["TopMetal1", 2570.16, 770.0], ["TopMetal1", 2630.16, 770.0], ["TopMetal1", 2690.16, 770.0], ["TopMetal1", 2750.16, 770.0],
  ["TopMetal1", 2810.16, 770.0], ["TopMetal1", 50.16, 1070.0], ["TopMetal1", 110.16, 1070.0], ["TopMetal1", 170.16, 1070.0],
  ["TopMetal1", 230.16, 1070.0], ["TopMetal1", 290.16, 1070.0], ["TopMetal1", 350.16, 1070.0], ["TopMetal1", 410.16, 1070.0],
  ["TopMetal1", 470.16, 1070.0], ["TopMetal1", 530.16, 1070.0], ["TopMetal1", 590.16, 1070.0], ["TopMetal1", 650.16, 1070.0],
  ["TopMetal1", 710.16, 1070.0], ["TopMetal1", 770.16, 1070.0], ["TopMetal1", 830.16, 1070.0], ["TopMetal1", 890.16, 1070.0],
  ["TopMetal1", 950.16, 1070.0], ["TopMetal1", 1010.16, 1070.0], ["TopMetal1", 1070.16, 1070.0], ["TopMetal1", 1130.16, 1070.0],
  ["TopMetal1", 1190.16, 1070.0], ["TopMetal1", 1250.16, 1070.0], ["TopMetal1", 1310.16, 1070.0], ["TopMetal1", 1370.16, 1070.0],
  ["TopMetal1", 1430.16, 1070.0], ["TopMetal1", 1490.16, 1070.0], ["TopMetal1", 1550.16, 1070.0], ["TopMetal1", 1610.16, 1070.0],
  ["TopMetal1", 1670.16, 1070.0], ["TopMetal1", 1730.16, 1070.0], ["TopMetal1", 1790.16, 1070.0], ["TopMetal1", 1850.16, 1070.0],
  ["TopMetal1", 1910.16, 1070.0], ["TopMetal1", 1970.16, 1070.0], ["TopMetal1", 2030.16, 1070.0], ["TopMetal1", 2090.16, 1070.0],
  ["TopMetal1", 2150.16, 1070.0], ["TopMetal1", 2210.16, 1070.0], ["TopMetal1", 2270.16, 1070.0], ["TopMetal1", 2330.16, 1070.0],
  ["TopMetal1", 2390.16, 1070.0], ["TopMetal1", 2450.16, 1070.0], ["TopMetal1", 2510.16, 1070.0], ["TopMetal1", 2570.16, 1070.0],
  ["TopMetal1", 2630.16, 1070.0], ["TopMetal1", 2690.16, 1070.0], ["TopMetal1", 2750.16, 1070.0], ["TopMetal1", 2810.16, 1070.0],
  ["TopMetal1", 50.16, 1370.0], ["TopMetal1", 110.16, 1370.0], ["TopMetal1", 170.16, 1370.0], ["TopMetal1", 230.16, 1370.0],
  ["TopMetal1", 290.16, 1370.0], ["TopMetal1", 350.16, 1370.0], ["TopMetal1", 410.16, 1370.0], ["TopMetal1", 470.16, 1370.0],
  ["TopMetal1", 530.16, 1370.0], ["TopMetal1", 590.16, 1370.0], ["TopMetal1", 650.16, 1370.0], ["TopMetal1", 710.16, 1370.0],
  ["TopMetal1", 770.16, 1370.0], ["TopMetal1", 830.16, 1370.0], ["TopMetal1", 890.16, 1370.0], ["TopMetal1", 950.16, 1370.0],
  ["TopMetal1", 1010.16, 1370.0], ["TopMetal1", 1070.16, 1370.0], ["TopMetal1", 1130.16, 1370.0], ["TopMetal1", 1190.16, 1370.0],
  ["TopMetal1", 1250.16, 1370.0], ["TopMetal1", 1310.16, 1370.0], ["TopMetal1", 1370.16, 1370.0], ["TopMetal1", 1430.16, 1370.0],
  ["TopMetal1", 1490.16, 1370.0], ["TopMetal1", 1550.16, 1370.0], ["TopMetal1", 1610.16, 1370.0], ["TopMetal1", 1670.16, 1370.0],
  ["TopMetal1", 1730.16, 1370.0], ["TopMetal1", 1790.16, 1370.0], ["TopMetal1", 1850.16, 1370.0], ["TopMetal1", 1910.16, 1370.0],
  ["TopMetal1", 1970.16, 1370.0], ["TopMetal1", 2030.16, 1370.0], ["TopMetal1", 2090.16, 1370.0], ["TopMetal1", 2150.16, 1370.0],
  ["TopMetal1", 2210.16, 1370.0], ["TopMetal1", 2270.16, 1370.0], ["TopMetal1", 2330.16, 1370.0], ["TopMetal1", 2390.16, 1370.0],
  ["TopMetal1", 2450.16, 1370.0], ["TopMetal1", 2510.16, 1370.0], ["TopMetal1", 2570.16, 1370.0], ["TopMetal1", 2630.16, 1370.0],
  ["TopMetal1", 2690.16, 1370.0], ["TopMetal1", 2750.16, 1370.0], ["TopMetal1", 2810.16, 1370.0],
]
