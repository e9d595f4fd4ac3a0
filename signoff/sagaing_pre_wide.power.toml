# POWER
# Feed points for the drop: the chip's TopMetal2 straps run horizontally at
# a pitch of 100 um per rail, VDD and VSS taking turns every 50 um, and feed
# the block where they cross its TopMetal1 straps of the same net. Written by
# flow/power_sources.py from the routed DEF (make wide-run-power-sources).
[power]
sources.VDD = [
  ["TopMetal1", 66.78, 50.00], ["TopMetal1", 142.38, 50.00], ["TopMetal1", 217.98, 50.00], ["TopMetal1", 293.58, 50.00], ["TopMetal1", 369.18, 50.00], ["TopMetal1", 444.78, 50.00], ["TopMetal1", 520.38, 50.00], ["TopMetal1", 595.98, 50.00], ["TopMetal1", 671.58, 50.00], ["TopMetal1", 747.18, 50.00], ["TopMetal1", 822.78, 50.00], ["TopMetal1", 898.38, 50.00], ["TopMetal1", 973.98, 50.00], ["TopMetal1", 1049.58, 50.00], ["TopMetal1", 1125.18, 50.00], ["TopMetal1", 1200.78, 50.00], ["TopMetal1", 1276.38, 50.00], ["TopMetal1", 1351.98, 50.00], ["TopMetal1", 1427.58, 50.00], ["TopMetal1", 1503.18, 50.00], ["TopMetal1", 1578.78, 50.00], ["TopMetal1", 1654.38, 50.00], ["TopMetal1", 1729.98, 50.00], ["TopMetal1", 1805.58, 50.00], ["TopMetal1", 1881.18, 50.00], ["TopMetal1", 1956.78, 50.00], ["TopMetal1", 2032.38, 50.00], ["TopMetal1", 2107.98, 50.00], ["TopMetal1", 2183.58, 50.00],
  ["TopMetal1", 66.78, 150.00], ["TopMetal1", 142.38, 150.00], ["TopMetal1", 217.98, 150.00], ["TopMetal1", 293.58, 150.00], ["TopMetal1", 369.18, 150.00], ["TopMetal1", 444.78, 150.00], ["TopMetal1", 520.38, 150.00], ["TopMetal1", 595.98, 150.00], ["TopMetal1", 671.58, 150.00], ["TopMetal1", 747.18, 150.00], ["TopMetal1", 822.78, 150.00], ["TopMetal1", 898.38, 150.00], ["TopMetal1", 973.98, 150.00], ["TopMetal1", 1049.58, 150.00], ["TopMetal1", 1125.18, 150.00], ["TopMetal1", 1200.78, 150.00], ["TopMetal1", 1276.38, 150.00], ["TopMetal1", 1351.98, 150.00], ["TopMetal1", 1427.58, 150.00], ["TopMetal1", 1503.18, 150.00], ["TopMetal1", 1578.78, 150.00], ["TopMetal1", 1654.38, 150.00], ["TopMetal1", 1729.98, 150.00], ["TopMetal1", 1805.58, 150.00], ["TopMetal1", 1881.18, 150.00], ["TopMetal1", 1956.78, 150.00], ["TopMetal1", 2032.38, 150.00], ["TopMetal1", 2107.98, 150.00], ["TopMetal1", 2183.58, 150.00],
  ["TopMetal1", 66.78, 250.00], ["TopMetal1", 142.38, 250.00], ["TopMetal1", 217.98, 250.00], ["TopMetal1", 293.58, 250.00], ["TopMetal1", 369.18, 250.00], ["TopMetal1", 444.78, 250.00], ["TopMetal1", 520.38, 250.00], ["TopMetal1", 595.98, 250.00], ["TopMetal1", 671.58, 250.00], ["TopMetal1", 747.18, 250.00], ["TopMetal1", 822.78, 250.00], ["TopMetal1", 898.38, 250.00], ["TopMetal1", 973.98, 250.00], ["TopMetal1", 1049.58, 250.00], ["TopMetal1", 1125.18, 250.00], ["TopMetal1", 1200.78, 250.00], ["TopMetal1", 1276.38, 250.00], ["TopMetal1", 1351.98, 250.00], ["TopMetal1", 1427.58, 250.00], ["TopMetal1", 1503.18, 250.00], ["TopMetal1", 1578.78, 250.00], ["TopMetal1", 1654.38, 250.00], ["TopMetal1", 1729.98, 250.00], ["TopMetal1", 1805.58, 250.00], ["TopMetal1", 1881.18, 250.00], ["TopMetal1", 1956.78, 250.00], ["TopMetal1", 2032.38, 250.00], ["TopMetal1", 2107.98, 250.00], ["TopMetal1", 2183.58, 250.00],
  ["TopMetal1", 66.78, 350.00], ["TopMetal1", 142.38, 350.00], ["TopMetal1", 217.98, 350.00], ["TopMetal1", 293.58, 350.00], ["TopMetal1", 369.18, 350.00], ["TopMetal1", 444.78, 350.00], ["TopMetal1", 520.38, 350.00], ["TopMetal1", 595.98, 350.00], ["TopMetal1", 671.58, 350.00], ["TopMetal1", 747.18, 350.00], ["TopMetal1", 822.78, 350.00], ["TopMetal1", 898.38, 350.00], ["TopMetal1", 973.98, 350.00], ["TopMetal1", 1049.58, 350.00], ["TopMetal1", 1125.18, 350.00], ["TopMetal1", 1200.78, 350.00], ["TopMetal1", 1276.38, 350.00], ["TopMetal1", 1351.98, 350.00], ["TopMetal1", 1427.58, 350.00], ["TopMetal1", 1503.18, 350.00], ["TopMetal1", 1578.78, 350.00], ["TopMetal1", 1654.38, 350.00], ["TopMetal1", 1729.98, 350.00], ["TopMetal1", 1805.58, 350.00], ["TopMetal1", 1881.18, 350.00], ["TopMetal1", 1956.78, 350.00], ["TopMetal1", 2032.38, 350.00], ["TopMetal1", 2107.98, 350.00], ["TopMetal1", 2183.58, 350.00],
  ["TopMetal1", 66.78, 450.00], ["TopMetal1", 142.38, 450.00], ["TopMetal1", 217.98, 450.00], ["TopMetal1", 293.58, 450.00], ["TopMetal1", 369.18, 450.00], ["TopMetal1", 444.78, 450.00], ["TopMetal1", 520.38, 450.00], ["TopMetal1", 595.98, 450.00], ["TopMetal1", 671.58, 450.00], ["TopMetal1", 747.18, 450.00], ["TopMetal1", 822.78, 450.00], ["TopMetal1", 898.38, 450.00], ["TopMetal1", 973.98, 450.00], ["TopMetal1", 1049.58, 450.00], ["TopMetal1", 1125.18, 450.00], ["TopMetal1", 1200.78, 450.00], ["TopMetal1", 1276.38, 450.00], ["TopMetal1", 1351.98, 450.00], ["TopMetal1", 1427.58, 450.00], ["TopMetal1", 1503.18, 450.00], ["TopMetal1", 1578.78, 450.00], ["TopMetal1", 1654.38, 450.00], ["TopMetal1", 1729.98, 450.00], ["TopMetal1", 1805.58, 450.00], ["TopMetal1", 1881.18, 450.00], ["TopMetal1", 1956.78, 450.00], ["TopMetal1", 2032.38, 450.00], ["TopMetal1", 2107.98, 450.00], ["TopMetal1", 2183.58, 450.00],
  ["TopMetal1", 66.78, 550.00], ["TopMetal1", 142.38, 550.00], ["TopMetal1", 217.98, 550.00], ["TopMetal1", 293.58, 550.00], ["TopMetal1", 369.18, 550.00], ["TopMetal1", 444.78, 550.00], ["TopMetal1", 520.38, 550.00], ["TopMetal1", 595.98, 550.00], ["TopMetal1", 671.58, 550.00], ["TopMetal1", 747.18, 550.00], ["TopMetal1", 822.78, 550.00], ["TopMetal1", 898.38, 550.00], ["TopMetal1", 973.98, 550.00], ["TopMetal1", 1049.58, 550.00], ["TopMetal1", 1125.18, 550.00], ["TopMetal1", 1200.78, 550.00], ["TopMetal1", 1276.38, 550.00], ["TopMetal1", 1351.98, 550.00], ["TopMetal1", 1427.58, 550.00], ["TopMetal1", 1503.18, 550.00], ["TopMetal1", 1578.78, 550.00], ["TopMetal1", 1654.38, 550.00], ["TopMetal1", 1729.98, 550.00], ["TopMetal1", 1805.58, 550.00], ["TopMetal1", 1881.18, 550.00], ["TopMetal1", 1956.78, 550.00], ["TopMetal1", 2032.38, 550.00], ["TopMetal1", 2107.98, 550.00], ["TopMetal1", 2183.58, 550.00],
  ["TopMetal1", 66.78, 650.00], ["TopMetal1", 142.38, 650.00], ["TopMetal1", 217.98, 650.00], ["TopMetal1", 293.58, 650.00], ["TopMetal1", 369.18, 650.00], ["TopMetal1", 444.78, 650.00], ["TopMetal1", 520.38, 650.00], ["TopMetal1", 595.98, 650.00], ["TopMetal1", 671.58, 650.00], ["TopMetal1", 747.18, 650.00], ["TopMetal1", 822.78, 650.00], ["TopMetal1", 898.38, 650.00], ["TopMetal1", 973.98, 650.00], ["TopMetal1", 1049.58, 650.00], ["TopMetal1", 1125.18, 650.00], ["TopMetal1", 1200.78, 650.00], ["TopMetal1", 1276.38, 650.00], ["TopMetal1", 1351.98, 650.00], ["TopMetal1", 1427.58, 650.00], ["TopMetal1", 1503.18, 650.00], ["TopMetal1", 1578.78, 650.00], ["TopMetal1", 1654.38, 650.00], ["TopMetal1", 1729.98, 650.00], ["TopMetal1", 1805.58, 650.00], ["TopMetal1", 1881.18, 650.00], ["TopMetal1", 1956.78, 650.00], ["TopMetal1", 2032.38, 650.00], ["TopMetal1", 2107.98, 650.00], ["TopMetal1", 2183.58, 650.00],
  ["TopMetal1", 66.78, 750.00], ["TopMetal1", 142.38, 750.00], ["TopMetal1", 217.98, 750.00], ["TopMetal1", 293.58, 750.00], ["TopMetal1", 369.18, 750.00], ["TopMetal1", 444.78, 750.00], ["TopMetal1", 520.38, 750.00], ["TopMetal1", 595.98, 750.00], ["TopMetal1", 671.58, 750.00], ["TopMetal1", 747.18, 750.00], ["TopMetal1", 822.78, 750.00], ["TopMetal1", 898.38, 750.00], ["TopMetal1", 973.98, 750.00], ["TopMetal1", 1049.58, 750.00], ["TopMetal1", 1125.18, 750.00], ["TopMetal1", 1200.78, 750.00], ["TopMetal1", 1276.38, 750.00], ["TopMetal1", 1351.98, 750.00], ["TopMetal1", 1427.58, 750.00], ["TopMetal1", 1503.18, 750.00], ["TopMetal1", 1578.78, 750.00], ["TopMetal1", 1654.38, 750.00], ["TopMetal1", 1729.98, 750.00], ["TopMetal1", 1805.58, 750.00], ["TopMetal1", 1881.18, 750.00], ["TopMetal1", 1956.78, 750.00], ["TopMetal1", 2032.38, 750.00], ["TopMetal1", 2107.98, 750.00], ["TopMetal1", 2183.58, 750.00],
  ["TopMetal1", 66.78, 850.00], ["TopMetal1", 142.38, 850.00], ["TopMetal1", 217.98, 850.00], ["TopMetal1", 293.58, 850.00], ["TopMetal1", 369.18, 850.00], ["TopMetal1", 444.78, 850.00], ["TopMetal1", 520.38, 850.00], ["TopMetal1", 595.98, 850.00], ["TopMetal1", 671.58, 850.00], ["TopMetal1", 747.18, 850.00], ["TopMetal1", 822.78, 850.00], ["TopMetal1", 898.38, 850.00], ["TopMetal1", 973.98, 850.00], ["TopMetal1", 1049.58, 850.00], ["TopMetal1", 1125.18, 850.00], ["TopMetal1", 1200.78, 850.00], ["TopMetal1", 1276.38, 850.00], ["TopMetal1", 1351.98, 850.00], ["TopMetal1", 1427.58, 850.00], ["TopMetal1", 1503.18, 850.00], ["TopMetal1", 1578.78, 850.00], ["TopMetal1", 1654.38, 850.00], ["TopMetal1", 1729.98, 850.00], ["TopMetal1", 1805.58, 850.00], ["TopMetal1", 1881.18, 850.00], ["TopMetal1", 1956.78, 850.00], ["TopMetal1", 2032.38, 850.00], ["TopMetal1", 2107.98, 850.00], ["TopMetal1", 2183.58, 850.00],
  ["TopMetal1", 66.78, 950.00], ["TopMetal1", 142.38, 950.00], ["TopMetal1", 217.98, 950.00], ["TopMetal1", 293.58, 950.00], ["TopMetal1", 369.18, 950.00], ["TopMetal1", 444.78, 950.00], ["TopMetal1", 520.38, 950.00], ["TopMetal1", 595.98, 950.00], ["TopMetal1", 671.58, 950.00], ["TopMetal1", 747.18, 950.00], ["TopMetal1", 822.78, 950.00], ["TopMetal1", 898.38, 950.00], ["TopMetal1", 973.98, 950.00], ["TopMetal1", 1049.58, 950.00], ["TopMetal1", 1125.18, 950.00], ["TopMetal1", 1200.78, 950.00], ["TopMetal1", 1276.38, 950.00], ["TopMetal1", 1351.98, 950.00], ["TopMetal1", 1427.58, 950.00], ["TopMetal1", 1503.18, 950.00], ["TopMetal1", 1578.78, 950.00], ["TopMetal1", 1654.38, 950.00], ["TopMetal1", 1729.98, 950.00], ["TopMetal1", 1805.58, 950.00], ["TopMetal1", 1881.18, 950.00], ["TopMetal1", 1956.78, 950.00], ["TopMetal1", 2032.38, 950.00], ["TopMetal1", 2107.98, 950.00], ["TopMetal1", 2183.58, 950.00],
  ["TopMetal1", 66.78, 1050.00], ["TopMetal1", 142.38, 1050.00], ["TopMetal1", 217.98, 1050.00], ["TopMetal1", 293.58, 1050.00], ["TopMetal1", 369.18, 1050.00], ["TopMetal1", 444.78, 1050.00], ["TopMetal1", 520.38, 1050.00], ["TopMetal1", 595.98, 1050.00], ["TopMetal1", 671.58, 1050.00], ["TopMetal1", 747.18, 1050.00], ["TopMetal1", 822.78, 1050.00], ["TopMetal1", 898.38, 1050.00], ["TopMetal1", 973.98, 1050.00], ["TopMetal1", 1049.58, 1050.00], ["TopMetal1", 1125.18, 1050.00], ["TopMetal1", 1200.78, 1050.00], ["TopMetal1", 1276.38, 1050.00], ["TopMetal1", 1351.98, 1050.00], ["TopMetal1", 1427.58, 1050.00], ["TopMetal1", 1503.18, 1050.00], ["TopMetal1", 1578.78, 1050.00], ["TopMetal1", 1654.38, 1050.00], ["TopMetal1", 1729.98, 1050.00], ["TopMetal1", 1805.58, 1050.00], ["TopMetal1", 1881.18, 1050.00], ["TopMetal1", 1956.78, 1050.00], ["TopMetal1", 2032.38, 1050.00], ["TopMetal1", 2107.98, 1050.00], ["TopMetal1", 2183.58, 1050.00],
  ["TopMetal1", 66.78, 1150.00], ["TopMetal1", 142.38, 1150.00], ["TopMetal1", 217.98, 1150.00], ["TopMetal1", 293.58, 1150.00], ["TopMetal1", 369.18, 1150.00], ["TopMetal1", 444.78, 1150.00], ["TopMetal1", 520.38, 1150.00], ["TopMetal1", 595.98, 1150.00], ["TopMetal1", 671.58, 1150.00], ["TopMetal1", 747.18, 1150.00], ["TopMetal1", 822.78, 1150.00], ["TopMetal1", 898.38, 1150.00], ["TopMetal1", 973.98, 1150.00], ["TopMetal1", 1049.58, 1150.00], ["TopMetal1", 1125.18, 1150.00], ["TopMetal1", 1200.78, 1150.00], ["TopMetal1", 1276.38, 1150.00], ["TopMetal1", 1351.98, 1150.00], ["TopMetal1", 1427.58, 1150.00], ["TopMetal1", 1503.18, 1150.00], ["TopMetal1", 1578.78, 1150.00], ["TopMetal1", 1654.38, 1150.00], ["TopMetal1", 1729.98, 1150.00], ["TopMetal1", 1805.58, 1150.00], ["TopMetal1", 1881.18, 1150.00], ["TopMetal1", 1956.78, 1150.00], ["TopMetal1", 2032.38, 1150.00], ["TopMetal1", 2107.98, 1150.00], ["TopMetal1", 2183.58, 1150.00],
  ["TopMetal1", 66.78, 1250.00], ["TopMetal1", 142.38, 1250.00], ["TopMetal1", 217.98, 1250.00], ["TopMetal1", 293.58, 1250.00], ["TopMetal1", 369.18, 1250.00], ["TopMetal1", 444.78, 1250.00], ["TopMetal1", 520.38, 1250.00], ["TopMetal1", 595.98, 1250.00], ["TopMetal1", 671.58, 1250.00], ["TopMetal1", 747.18, 1250.00], ["TopMetal1", 822.78, 1250.00], ["TopMetal1", 898.38, 1250.00], ["TopMetal1", 973.98, 1250.00], ["TopMetal1", 1049.58, 1250.00], ["TopMetal1", 1125.18, 1250.00], ["TopMetal1", 1200.78, 1250.00], ["TopMetal1", 1276.38, 1250.00], ["TopMetal1", 1351.98, 1250.00], ["TopMetal1", 1427.58, 1250.00], ["TopMetal1", 1503.18, 1250.00], ["TopMetal1", 1578.78, 1250.00], ["TopMetal1", 1654.38, 1250.00], ["TopMetal1", 1729.98, 1250.00], ["TopMetal1", 1805.58, 1250.00], ["TopMetal1", 1881.18, 1250.00], ["TopMetal1", 1956.78, 1250.00], ["TopMetal1", 2032.38, 1250.00], ["TopMetal1", 2107.98, 1250.00], ["TopMetal1", 2183.58, 1250.00],
  ["TopMetal1", 66.78, 1350.00], ["TopMetal1", 142.38, 1350.00], ["TopMetal1", 217.98, 1350.00], ["TopMetal1", 293.58, 1350.00], ["TopMetal1", 369.18, 1350.00], ["TopMetal1", 444.78, 1350.00], ["TopMetal1", 520.38, 1350.00], ["TopMetal1", 595.98, 1350.00], ["TopMetal1", 671.58, 1350.00], ["TopMetal1", 747.18, 1350.00], ["TopMetal1", 822.78, 1350.00], ["TopMetal1", 898.38, 1350.00], ["TopMetal1", 973.98, 1350.00], ["TopMetal1", 1049.58, 1350.00], ["TopMetal1", 1125.18, 1350.00], ["TopMetal1", 1200.78, 1350.00], ["TopMetal1", 1276.38, 1350.00], ["TopMetal1", 1351.98, 1350.00], ["TopMetal1", 1427.58, 1350.00], ["TopMetal1", 1503.18, 1350.00], ["TopMetal1", 1578.78, 1350.00], ["TopMetal1", 1654.38, 1350.00], ["TopMetal1", 1729.98, 1350.00], ["TopMetal1", 1805.58, 1350.00], ["TopMetal1", 1881.18, 1350.00], ["TopMetal1", 1956.78, 1350.00], ["TopMetal1", 2032.38, 1350.00], ["TopMetal1", 2107.98, 1350.00], ["TopMetal1", 2183.58, 1350.00],
  ["TopMetal1", 66.78, 1450.00], ["TopMetal1", 142.38, 1450.00], ["TopMetal1", 217.98, 1450.00], ["TopMetal1", 293.58, 1450.00], ["TopMetal1", 369.18, 1450.00], ["TopMetal1", 444.78, 1450.00], ["TopMetal1", 520.38, 1450.00], ["TopMetal1", 595.98, 1450.00], ["TopMetal1", 671.58, 1450.00], ["TopMetal1", 747.18, 1450.00], ["TopMetal1", 822.78, 1450.00], ["TopMetal1", 898.38, 1450.00], ["TopMetal1", 973.98, 1450.00], ["TopMetal1", 1049.58, 1450.00], ["TopMetal1", 1125.18, 1450.00], ["TopMetal1", 1200.78, 1450.00], ["TopMetal1", 1276.38, 1450.00], ["TopMetal1", 1351.98, 1450.00], ["TopMetal1", 1427.58, 1450.00], ["TopMetal1", 1503.18, 1450.00], ["TopMetal1", 1578.78, 1450.00], ["TopMetal1", 1654.38, 1450.00], ["TopMetal1", 1729.98, 1450.00], ["TopMetal1", 1805.58, 1450.00], ["TopMetal1", 1881.18, 1450.00], ["TopMetal1", 1956.78, 1450.00], ["TopMetal1", 2032.38, 1450.00], ["TopMetal1", 2107.98, 1450.00], ["TopMetal1", 2183.58, 1450.00],
]
sources.VSS = [
  ["TopMetal1", 28.98, 100.00], ["TopMetal1", 104.58, 100.00], ["TopMetal1", 180.18, 100.00], ["TopMetal1", 255.78, 100.00], ["TopMetal1", 331.38, 100.00], ["TopMetal1", 406.98, 100.00], ["TopMetal1", 482.58, 100.00], ["TopMetal1", 558.18, 100.00], ["TopMetal1", 633.78, 100.00], ["TopMetal1", 709.38, 100.00], ["TopMetal1", 784.98, 100.00], ["TopMetal1", 860.58, 100.00], ["TopMetal1", 936.18, 100.00], ["TopMetal1", 1011.78, 100.00], ["TopMetal1", 1087.38, 100.00], ["TopMetal1", 1162.98, 100.00], ["TopMetal1", 1238.58, 100.00], ["TopMetal1", 1314.18, 100.00], ["TopMetal1", 1389.78, 100.00], ["TopMetal1", 1465.38, 100.00], ["TopMetal1", 1540.98, 100.00], ["TopMetal1", 1616.58, 100.00], ["TopMetal1", 1692.18, 100.00], ["TopMetal1", 1767.78, 100.00], ["TopMetal1", 1843.38, 100.00], ["TopMetal1", 1918.98, 100.00], ["TopMetal1", 1994.58, 100.00], ["TopMetal1", 2070.18, 100.00], ["TopMetal1", 2145.78, 100.00],
  ["TopMetal1", 28.98, 200.00], ["TopMetal1", 104.58, 200.00], ["TopMetal1", 180.18, 200.00], ["TopMetal1", 255.78, 200.00], ["TopMetal1", 331.38, 200.00], ["TopMetal1", 406.98, 200.00], ["TopMetal1", 482.58, 200.00], ["TopMetal1", 558.18, 200.00], ["TopMetal1", 633.78, 200.00], ["TopMetal1", 709.38, 200.00], ["TopMetal1", 784.98, 200.00], ["TopMetal1", 860.58, 200.00], ["TopMetal1", 936.18, 200.00], ["TopMetal1", 1011.78, 200.00], ["TopMetal1", 1087.38, 200.00], ["TopMetal1", 1162.98, 200.00], ["TopMetal1", 1238.58, 200.00], ["TopMetal1", 1314.18, 200.00], ["TopMetal1", 1389.78, 200.00], ["TopMetal1", 1465.38, 200.00], ["TopMetal1", 1540.98, 200.00], ["TopMetal1", 1616.58, 200.00], ["TopMetal1", 1692.18, 200.00], ["TopMetal1", 1767.78, 200.00], ["TopMetal1", 1843.38, 200.00], ["TopMetal1", 1918.98, 200.00], ["TopMetal1", 1994.58, 200.00], ["TopMetal1", 2070.18, 200.00], ["TopMetal1", 2145.78, 200.00],
  ["TopMetal1", 28.98, 300.00], ["TopMetal1", 104.58, 300.00], ["TopMetal1", 180.18, 300.00], ["TopMetal1", 255.78, 300.00], ["TopMetal1", 331.38, 300.00], ["TopMetal1", 406.98, 300.00], ["TopMetal1", 482.58, 300.00], ["TopMetal1", 558.18, 300.00], ["TopMetal1", 633.78, 300.00], ["TopMetal1", 709.38, 300.00], ["TopMetal1", 784.98, 300.00], ["TopMetal1", 860.58, 300.00], ["TopMetal1", 936.18, 300.00], ["TopMetal1", 1011.78, 300.00], ["TopMetal1", 1087.38, 300.00], ["TopMetal1", 1162.98, 300.00], ["TopMetal1", 1238.58, 300.00], ["TopMetal1", 1314.18, 300.00], ["TopMetal1", 1389.78, 300.00], ["TopMetal1", 1465.38, 300.00], ["TopMetal1", 1540.98, 300.00], ["TopMetal1", 1616.58, 300.00], ["TopMetal1", 1692.18, 300.00], ["TopMetal1", 1767.78, 300.00], ["TopMetal1", 1843.38, 300.00], ["TopMetal1", 1918.98, 300.00], ["TopMetal1", 1994.58, 300.00], ["TopMetal1", 2070.18, 300.00], ["TopMetal1", 2145.78, 300.00],
  ["TopMetal1", 28.98, 400.00], ["TopMetal1", 104.58, 400.00], ["TopMetal1", 180.18, 400.00], ["TopMetal1", 255.78, 400.00], ["TopMetal1", 331.38, 400.00], ["TopMetal1", 406.98, 400.00], ["TopMetal1", 482.58, 400.00], ["TopMetal1", 558.18, 400.00], ["TopMetal1", 633.78, 400.00], ["TopMetal1", 709.38, 400.00], ["TopMetal1", 784.98, 400.00], ["TopMetal1", 860.58, 400.00], ["TopMetal1", 936.18, 400.00], ["TopMetal1", 1011.78, 400.00], ["TopMetal1", 1087.38, 400.00], ["TopMetal1", 1162.98, 400.00], ["TopMetal1", 1238.58, 400.00], ["TopMetal1", 1314.18, 400.00], ["TopMetal1", 1389.78, 400.00], ["TopMetal1", 1465.38, 400.00], ["TopMetal1", 1540.98, 400.00], ["TopMetal1", 1616.58, 400.00], ["TopMetal1", 1692.18, 400.00], ["TopMetal1", 1767.78, 400.00], ["TopMetal1", 1843.38, 400.00], ["TopMetal1", 1918.98, 400.00], ["TopMetal1", 1994.58, 400.00], ["TopMetal1", 2070.18, 400.00], ["TopMetal1", 2145.78, 400.00],
  ["TopMetal1", 28.98, 500.00], ["TopMetal1", 104.58, 500.00], ["TopMetal1", 180.18, 500.00], ["TopMetal1", 255.78, 500.00], ["TopMetal1", 331.38, 500.00], ["TopMetal1", 406.98, 500.00], ["TopMetal1", 482.58, 500.00], ["TopMetal1", 558.18, 500.00], ["TopMetal1", 633.78, 500.00], ["TopMetal1", 709.38, 500.00], ["TopMetal1", 784.98, 500.00], ["TopMetal1", 860.58, 500.00], ["TopMetal1", 936.18, 500.00], ["TopMetal1", 1011.78, 500.00], ["TopMetal1", 1087.38, 500.00], ["TopMetal1", 1162.98, 500.00], ["TopMetal1", 1238.58, 500.00], ["TopMetal1", 1314.18, 500.00], ["TopMetal1", 1389.78, 500.00], ["TopMetal1", 1465.38, 500.00], ["TopMetal1", 1540.98, 500.00], ["TopMetal1", 1616.58, 500.00], ["TopMetal1", 1692.18, 500.00], ["TopMetal1", 1767.78, 500.00], ["TopMetal1", 1843.38, 500.00], ["TopMetal1", 1918.98, 500.00], ["TopMetal1", 1994.58, 500.00], ["TopMetal1", 2070.18, 500.00], ["TopMetal1", 2145.78, 500.00],
  ["TopMetal1", 28.98, 600.00], ["TopMetal1", 104.58, 600.00], ["TopMetal1", 180.18, 600.00], ["TopMetal1", 255.78, 600.00], ["TopMetal1", 331.38, 600.00], ["TopMetal1", 406.98, 600.00], ["TopMetal1", 482.58, 600.00], ["TopMetal1", 558.18, 600.00], ["TopMetal1", 633.78, 600.00], ["TopMetal1", 709.38, 600.00], ["TopMetal1", 784.98, 600.00], ["TopMetal1", 860.58, 600.00], ["TopMetal1", 936.18, 600.00], ["TopMetal1", 1011.78, 600.00], ["TopMetal1", 1087.38, 600.00], ["TopMetal1", 1162.98, 600.00], ["TopMetal1", 1238.58, 600.00], ["TopMetal1", 1314.18, 600.00], ["TopMetal1", 1389.78, 600.00], ["TopMetal1", 1465.38, 600.00], ["TopMetal1", 1540.98, 600.00], ["TopMetal1", 1616.58, 600.00], ["TopMetal1", 1692.18, 600.00], ["TopMetal1", 1767.78, 600.00], ["TopMetal1", 1843.38, 600.00], ["TopMetal1", 1918.98, 600.00], ["TopMetal1", 1994.58, 600.00], ["TopMetal1", 2070.18, 600.00], ["TopMetal1", 2145.78, 600.00],
  ["TopMetal1", 28.98, 700.00], ["TopMetal1", 104.58, 700.00], ["TopMetal1", 180.18, 700.00], ["TopMetal1", 255.78, 700.00], ["TopMetal1", 331.38, 700.00], ["TopMetal1", 406.98, 700.00], ["TopMetal1", 482.58, 700.00], ["TopMetal1", 558.18, 700.00], ["TopMetal1", 633.78, 700.00], ["TopMetal1", 709.38, 700.00], ["TopMetal1", 784.98, 700.00], ["TopMetal1", 860.58, 700.00], ["TopMetal1", 936.18, 700.00], ["TopMetal1", 1011.78, 700.00], ["TopMetal1", 1087.38, 700.00], ["TopMetal1", 1162.98, 700.00], ["TopMetal1", 1238.58, 700.00], ["TopMetal1", 1314.18, 700.00], ["TopMetal1", 1389.78, 700.00], ["TopMetal1", 1465.38, 700.00], ["TopMetal1", 1540.98, 700.00], ["TopMetal1", 1616.58, 700.00], ["TopMetal1", 1692.18, 700.00], ["TopMetal1", 1767.78, 700.00], ["TopMetal1", 1843.38, 700.00], ["TopMetal1", 1918.98, 700.00], ["TopMetal1", 1994.58, 700.00], ["TopMetal1", 2070.18, 700.00], ["TopMetal1", 2145.78, 700.00],
  ["TopMetal1", 28.98, 800.00], ["TopMetal1", 104.58, 800.00], ["TopMetal1", 180.18, 800.00], ["TopMetal1", 255.78, 800.00], ["TopMetal1", 331.38, 800.00], ["TopMetal1", 406.98, 800.00], ["TopMetal1", 482.58, 800.00], ["TopMetal1", 558.18, 800.00], ["TopMetal1", 633.78, 800.00], ["TopMetal1", 709.38, 800.00], ["TopMetal1", 784.98, 800.00], ["TopMetal1", 860.58, 800.00], ["TopMetal1", 936.18, 800.00], ["TopMetal1", 1011.78, 800.00], ["TopMetal1", 1087.38, 800.00], ["TopMetal1", 1162.98, 800.00], ["TopMetal1", 1238.58, 800.00], ["TopMetal1", 1314.18, 800.00], ["TopMetal1", 1389.78, 800.00], ["TopMetal1", 1465.38, 800.00], ["TopMetal1", 1540.98, 800.00], ["TopMetal1", 1616.58, 800.00], ["TopMetal1", 1692.18, 800.00], ["TopMetal1", 1767.78, 800.00], ["TopMetal1", 1843.38, 800.00], ["TopMetal1", 1918.98, 800.00], ["TopMetal1", 1994.58, 800.00], ["TopMetal1", 2070.18, 800.00], ["TopMetal1", 2145.78, 800.00],
  ["TopMetal1", 28.98, 900.00], ["TopMetal1", 104.58, 900.00], ["TopMetal1", 180.18, 900.00], ["TopMetal1", 255.78, 900.00], ["TopMetal1", 331.38, 900.00], ["TopMetal1", 406.98, 900.00], ["TopMetal1", 482.58, 900.00], ["TopMetal1", 558.18, 900.00], ["TopMetal1", 633.78, 900.00], ["TopMetal1", 709.38, 900.00], ["TopMetal1", 784.98, 900.00], ["TopMetal1", 860.58, 900.00], ["TopMetal1", 936.18, 900.00], ["TopMetal1", 1011.78, 900.00], ["TopMetal1", 1087.38, 900.00], ["TopMetal1", 1162.98, 900.00], ["TopMetal1", 1238.58, 900.00], ["TopMetal1", 1314.18, 900.00], ["TopMetal1", 1389.78, 900.00], ["TopMetal1", 1465.38, 900.00], ["TopMetal1", 1540.98, 900.00], ["TopMetal1", 1616.58, 900.00], ["TopMetal1", 1692.18, 900.00], ["TopMetal1", 1767.78, 900.00], ["TopMetal1", 1843.38, 900.00], ["TopMetal1", 1918.98, 900.00], ["TopMetal1", 1994.58, 900.00], ["TopMetal1", 2070.18, 900.00], ["TopMetal1", 2145.78, 900.00],
  ["TopMetal1", 28.98, 1000.00], ["TopMetal1", 104.58, 1000.00], ["TopMetal1", 180.18, 1000.00], ["TopMetal1", 255.78, 1000.00], ["TopMetal1", 331.38, 1000.00], ["TopMetal1", 406.98, 1000.00], ["TopMetal1", 482.58, 1000.00], ["TopMetal1", 558.18, 1000.00], ["TopMetal1", 633.78, 1000.00], ["TopMetal1", 709.38, 1000.00], ["TopMetal1", 784.98, 1000.00], ["TopMetal1", 860.58, 1000.00], ["TopMetal1", 936.18, 1000.00], ["TopMetal1", 1011.78, 1000.00], ["TopMetal1", 1087.38, 1000.00], ["TopMetal1", 1162.98, 1000.00], ["TopMetal1", 1238.58, 1000.00], ["TopMetal1", 1314.18, 1000.00], ["TopMetal1", 1389.78, 1000.00], ["TopMetal1", 1465.38, 1000.00], ["TopMetal1", 1540.98, 1000.00], ["TopMetal1", 1616.58, 1000.00], ["TopMetal1", 1692.18, 1000.00], ["TopMetal1", 1767.78, 1000.00], ["TopMetal1", 1843.38, 1000.00], ["TopMetal1", 1918.98, 1000.00], ["TopMetal1", 1994.58, 1000.00], ["TopMetal1", 2070.18, 1000.00], ["TopMetal1", 2145.78, 1000.00],
  ["TopMetal1", 28.98, 1100.00], ["TopMetal1", 104.58, 1100.00], ["TopMetal1", 180.18, 1100.00], ["TopMetal1", 255.78, 1100.00], ["TopMetal1", 331.38, 1100.00], ["TopMetal1", 406.98, 1100.00], ["TopMetal1", 482.58, 1100.00], ["TopMetal1", 558.18, 1100.00], ["TopMetal1", 633.78, 1100.00], ["TopMetal1", 709.38, 1100.00], ["TopMetal1", 784.98, 1100.00], ["TopMetal1", 860.58, 1100.00], ["TopMetal1", 936.18, 1100.00], ["TopMetal1", 1011.78, 1100.00], ["TopMetal1", 1087.38, 1100.00], ["TopMetal1", 1162.98, 1100.00], ["TopMetal1", 1238.58, 1100.00], ["TopMetal1", 1314.18, 1100.00], ["TopMetal1", 1389.78, 1100.00], ["TopMetal1", 1465.38, 1100.00], ["TopMetal1", 1540.98, 1100.00], ["TopMetal1", 1616.58, 1100.00], ["TopMetal1", 1692.18, 1100.00], ["TopMetal1", 1767.78, 1100.00], ["TopMetal1", 1843.38, 1100.00], ["TopMetal1", 1918.98, 1100.00], ["TopMetal1", 1994.58, 1100.00], ["TopMetal1", 2070.18, 1100.00], ["TopMetal1", 2145.78, 1100.00],
  ["TopMetal1", 28.98, 1200.00], ["TopMetal1", 104.58, 1200.00], ["TopMetal1", 180.18, 1200.00], ["TopMetal1", 255.78, 1200.00], ["TopMetal1", 331.38, 1200.00], ["TopMetal1", 406.98, 1200.00], ["TopMetal1", 482.58, 1200.00], ["TopMetal1", 558.18, 1200.00], ["TopMetal1", 633.78, 1200.00], ["TopMetal1", 709.38, 1200.00], ["TopMetal1", 784.98, 1200.00], ["TopMetal1", 860.58, 1200.00], ["TopMetal1", 936.18, 1200.00], ["TopMetal1", 1011.78, 1200.00], ["TopMetal1", 1087.38, 1200.00], ["TopMetal1", 1162.98, 1200.00], ["TopMetal1", 1238.58, 1200.00], ["TopMetal1", 1314.18, 1200.00], ["TopMetal1", 1389.78, 1200.00], ["TopMetal1", 1465.38, 1200.00], ["TopMetal1", 1540.98, 1200.00], ["TopMetal1", 1616.58, 1200.00], ["TopMetal1", 1692.18, 1200.00], ["TopMetal1", 1767.78, 1200.00], ["TopMetal1", 1843.38, 1200.00], ["TopMetal1", 1918.98, 1200.00], ["TopMetal1", 1994.58, 1200.00], ["TopMetal1", 2070.18, 1200.00], ["TopMetal1", 2145.78, 1200.00],
  ["TopMetal1", 28.98, 1300.00], ["TopMetal1", 104.58, 1300.00], ["TopMetal1", 180.18, 1300.00], ["TopMetal1", 255.78, 1300.00], ["TopMetal1", 331.38, 1300.00], ["TopMetal1", 406.98, 1300.00], ["TopMetal1", 482.58, 1300.00], ["TopMetal1", 558.18, 1300.00], ["TopMetal1", 633.78, 1300.00], ["TopMetal1", 709.38, 1300.00], ["TopMetal1", 784.98, 1300.00], ["TopMetal1", 860.58, 1300.00], ["TopMetal1", 936.18, 1300.00], ["TopMetal1", 1011.78, 1300.00], ["TopMetal1", 1087.38, 1300.00], ["TopMetal1", 1162.98, 1300.00], ["TopMetal1", 1238.58, 1300.00], ["TopMetal1", 1314.18, 1300.00], ["TopMetal1", 1389.78, 1300.00], ["TopMetal1", 1465.38, 1300.00], ["TopMetal1", 1540.98, 1300.00], ["TopMetal1", 1616.58, 1300.00], ["TopMetal1", 1692.18, 1300.00], ["TopMetal1", 1767.78, 1300.00], ["TopMetal1", 1843.38, 1300.00], ["TopMetal1", 1918.98, 1300.00], ["TopMetal1", 1994.58, 1300.00], ["TopMetal1", 2070.18, 1300.00], ["TopMetal1", 2145.78, 1300.00],
  ["TopMetal1", 28.98, 1400.00], ["TopMetal1", 104.58, 1400.00], ["TopMetal1", 180.18, 1400.00], ["TopMetal1", 255.78, 1400.00], ["TopMetal1", 331.38, 1400.00], ["TopMetal1", 406.98, 1400.00], ["TopMetal1", 482.58, 1400.00], ["TopMetal1", 558.18, 1400.00], ["TopMetal1", 633.78, 1400.00], ["TopMetal1", 709.38, 1400.00], ["TopMetal1", 784.98, 1400.00], ["TopMetal1", 860.58, 1400.00], ["TopMetal1", 936.18, 1400.00], ["TopMetal1", 1011.78, 1400.00], ["TopMetal1", 1087.38, 1400.00], ["TopMetal1", 1162.98, 1400.00], ["TopMetal1", 1238.58, 1400.00], ["TopMetal1", 1314.18, 1400.00], ["TopMetal1", 1389.78, 1400.00], ["TopMetal1", 1465.38, 1400.00], ["TopMetal1", 1540.98, 1400.00], ["TopMetal1", 1616.58, 1400.00], ["TopMetal1", 1692.18, 1400.00], ["TopMetal1", 1767.78, 1400.00], ["TopMetal1", 1843.38, 1400.00], ["TopMetal1", 1918.98, 1400.00], ["TopMetal1", 1994.58, 1400.00], ["TopMetal1", 2070.18, 1400.00], ["TopMetal1", 2145.78, 1400.00],
]
