# snap_top bump-site power sources, written by flow/scripts/top_bumps.tcl
# bumps on a 25 um column and 50 um row pitch, 16 um pads
[power]
sources.VDD = [
  ["M9", 15.080, 10.345],
  ["M9", 15.080, 16.345],
  ["M9", 9.880, 10.345],
  ["M9", 9.880, 16.345],
  ["M9", 4.680, 10.345],
  ["M9", 4.680, 16.345],
  ["M9", 61.880, 10.345],
  ["M9", 61.880, 16.345],
  ["M9", 56.680, 10.345],
  ["M9", 56.680, 16.345],
  ["M9", 51.480, 10.345],
  ["M9", 51.480, 16.345],
  ["M9", 113.880, 10.345],
  ["M9", 113.880, 16.345],
  ["M9", 108.680, 10.345],
  ["M9", 108.680, 16.345],
  ["M9", 103.480, 10.345],
  ["M9", 103.480, 16.345],
  ["M9", 165.880, 10.345],
  ["M9", 165.880, 16.345],
  ["M9", 160.680, 10.345],
  ["M9", 160.680, 16.345],
  ["M9", 155.480, 10.345],
  ["M9", 155.480, 16.345],
  ["M9", 150.280, 10.345],
  ["M9", 150.280, 16.345],
  ["M9", 212.680, 10.345],
  ["M9", 212.680, 16.345],
  ["M9", 207.480, 10.345],
  ["M9", 207.480, 16.345],
  ["M9", 202.280, 10.345],
  ["M9", 202.280, 16.345],
  ["M9", 41.080, 54.345],
  ["M9", 41.080, 60.345],
  ["M9", 41.080, 66.345],
  ["M9", 35.880, 54.345],
  ["M9", 35.880, 60.345],
  ["M9", 35.880, 66.345],
  ["M9", 30.680, 54.345],
  ["M9", 30.680, 60.345],
  ["M9", 30.680, 66.345],
  ["M9", 25.480, 54.345],
  ["M9", 25.480, 60.345],
  ["M9", 25.480, 66.345],
  ["M9", 87.880, 54.345],
  ["M9", 87.880, 60.345],
  ["M9", 87.880, 66.345],
  ["M9", 82.680, 54.345],
  ["M9", 82.680, 60.345],
  ["M9", 82.680, 66.345],
  ["M9", 77.480, 54.345],
  ["M9", 77.480, 60.345],
  ["M9", 77.480, 66.345],
  ["M9", 139.880, 54.345],
  ["M9", 139.880, 60.345],
  ["M9", 139.880, 66.345],
  ["M9", 134.680, 54.345],
  ["M9", 134.680, 60.345],
  ["M9", 134.680, 66.345],
  ["M9", 129.480, 54.345],
  ["M9", 129.480, 60.345],
  ["M9", 129.480, 66.345],
  ["M9", 186.680, 54.345],
  ["M9", 186.680, 60.345],
  ["M9", 186.680, 66.345],
  ["M9", 181.480, 54.345],
  ["M9", 181.480, 60.345],
  ["M9", 181.480, 66.345],
  ["M9", 176.280, 54.345],
  ["M9", 176.280, 60.345],
  ["M9", 176.280, 66.345],
  ["M9", 238.680, 54.345],
  ["M9", 238.680, 60.345],
  ["M9", 238.680, 66.345],
  ["M9", 233.480, 54.345],
  ["M9", 233.480, 60.345],
  ["M9", 233.480, 66.345],
  ["M9", 228.280, 54.345],
  ["M9", 228.280, 60.345],
  ["M9", 228.280, 66.345],
  ["M9", 15.080, 104.345],
  ["M9", 15.080, 110.345],
  ["M9", 15.080, 116.345],
  ["M9", 9.880, 104.345],
  ["M9", 9.880, 110.345],
  ["M9", 9.880, 116.345],
  ["M9", 4.680, 104.345],
  ["M9", 4.680, 110.345],
  ["M9", 4.680, 116.345],
  ["M9", 61.880, 104.345],
  ["M9", 61.880, 110.345],
  ["M9", 61.880, 116.345],
  ["M9", 56.680, 104.345],
  ["M9", 56.680, 110.345],
  ["M9", 56.680, 116.345],
  ["M9", 51.480, 104.345],
  ["M9", 51.480, 110.345],
  ["M9", 51.480, 116.345],
  ["M9", 113.880, 104.345],
  ["M9", 113.880, 110.345],
  ["M9", 113.880, 116.345],
  ["M9", 108.680, 104.345],
  ["M9", 108.680, 110.345],
  ["M9", 108.680, 116.345],
  ["M9", 103.480, 104.345],
  ["M9", 103.480, 110.345],
  ["M9", 103.480, 116.345],
  ["M9", 165.880, 104.345],
  ["M9", 165.880, 110.345],
  ["M9", 165.880, 116.345],
  ["M9", 160.680, 104.345],
  ["M9", 160.680, 110.345],
  ["M9", 160.680, 116.345],
  ["M9", 155.480, 104.345],
  ["M9", 155.480, 110.345],
  ["M9", 155.480, 116.345],
  ["M9", 150.280, 104.345],
  ["M9", 150.280, 110.345],
  ["M9", 150.280, 116.345],
  ["M9", 212.680, 104.345],
  ["M9", 212.680, 110.345],
  ["M9", 212.680, 116.345],
  ["M9", 207.480, 104.345],
  ["M9", 207.480, 110.345],
  ["M9", 207.480, 116.345],
  ["M9", 202.280, 104.345],
  ["M9", 202.280, 110.345],
  ["M9", 202.280, 116.345]
]
sources.VSS = [
  ["M9", 38.480, 4.345],
  ["M9", 38.480, 10.345],
  ["M9", 38.480, 16.345],
  ["M9", 33.280, 4.345],
  ["M9", 33.280, 10.345],
  ["M9", 33.280, 16.345],
  ["M9", 28.080, 4.345],
  ["M9", 28.080, 10.345],
  ["M9", 28.080, 16.345],
  ["M9", 90.480, 4.345],
  ["M9", 90.480, 10.345],
  ["M9", 90.480, 16.345],
  ["M9", 85.280, 4.345],
  ["M9", 85.280, 10.345],
  ["M9", 85.280, 16.345],
  ["M9", 80.080, 4.345],
  ["M9", 80.080, 10.345],
  ["M9", 80.080, 16.345],
  ["M9", 137.280, 4.345],
  ["M9", 137.280, 10.345],
  ["M9", 137.280, 16.345],
  ["M9", 132.080, 4.345],
  ["M9", 132.080, 10.345],
  ["M9", 132.080, 16.345],
  ["M9", 126.880, 4.345],
  ["M9", 126.880, 10.345],
  ["M9", 126.880, 16.345],
  ["M9", 189.280, 4.345],
  ["M9", 189.280, 10.345],
  ["M9", 189.280, 16.345],
  ["M9", 184.080, 4.345],
  ["M9", 184.080, 10.345],
  ["M9", 184.080, 16.345],
  ["M9", 178.880, 4.345],
  ["M9", 178.880, 10.345],
  ["M9", 178.880, 16.345],
  ["M9", 236.080, 4.345],
  ["M9", 236.080, 10.345],
  ["M9", 236.080, 16.345],
  ["M9", 230.880, 4.345],
  ["M9", 230.880, 10.345],
  ["M9", 230.880, 16.345],
  ["M9", 225.680, 4.345],
  ["M9", 225.680, 10.345],
  ["M9", 225.680, 16.345],
  ["M9", 12.480, 54.345],
  ["M9", 12.480, 60.345],
  ["M9", 12.480, 66.345],
  ["M9", 7.280, 54.345],
  ["M9", 7.280, 60.345],
  ["M9", 7.280, 66.345],
  ["M9", 2.080, 54.345],
  ["M9", 2.080, 60.345],
  ["M9", 2.080, 66.345],
  ["M9", 64.480, 54.345],
  ["M9", 64.480, 60.345],
  ["M9", 64.480, 66.345],
  ["M9", 59.280, 54.345],
  ["M9", 59.280, 60.345],
  ["M9", 59.280, 66.345],
  ["M9", 54.080, 54.345],
  ["M9", 54.080, 60.345],
  ["M9", 54.080, 66.345],
  ["M9", 111.280, 54.345],
  ["M9", 111.280, 60.345],
  ["M9", 111.280, 66.345],
  ["M9", 106.080, 54.345],
  ["M9", 106.080, 60.345],
  ["M9", 106.080, 66.345],
  ["M9", 100.880, 54.345],
  ["M9", 100.880, 60.345],
  ["M9", 100.880, 66.345],
  ["M9", 163.280, 54.345],
  ["M9", 163.280, 60.345],
  ["M9", 163.280, 66.345],
  ["M9", 158.080, 54.345],
  ["M9", 158.080, 60.345],
  ["M9", 158.080, 66.345],
  ["M9", 152.880, 54.345],
  ["M9", 152.880, 60.345],
  ["M9", 152.880, 66.345],
  ["M9", 215.280, 54.345],
  ["M9", 215.280, 60.345],
  ["M9", 215.280, 66.345],
  ["M9", 210.080, 54.345],
  ["M9", 210.080, 60.345],
  ["M9", 210.080, 66.345],
  ["M9", 204.880, 54.345],
  ["M9", 204.880, 60.345],
  ["M9", 204.880, 66.345],
  ["M9", 38.480, 104.345],
  ["M9", 38.480, 110.345],
  ["M9", 33.280, 104.345],
  ["M9", 33.280, 110.345],
  ["M9", 28.080, 104.345],
  ["M9", 28.080, 110.345],
  ["M9", 90.480, 104.345],
  ["M9", 90.480, 110.345],
  ["M9", 85.280, 104.345],
  ["M9", 85.280, 110.345],
  ["M9", 80.080, 104.345],
  ["M9", 80.080, 110.345],
  ["M9", 137.280, 104.345],
  ["M9", 137.280, 110.345],
  ["M9", 132.080, 104.345],
  ["M9", 132.080, 110.345],
  ["M9", 126.880, 104.345],
  ["M9", 126.880, 110.345],
  ["M9", 189.280, 104.345],
  ["M9", 189.280, 110.345],
  ["M9", 184.080, 104.345],
  ["M9", 184.080, 110.345],
  ["M9", 178.880, 104.345],
  ["M9", 178.880, 110.345],
  ["M9", 236.080, 104.345],
  ["M9", 236.080, 110.345],
  ["M9", 230.880, 104.345],
  ["M9", 230.880, 110.345],
  ["M9", 225.680, 104.345],
  ["M9", 225.680, 110.345]
]
