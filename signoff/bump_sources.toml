# ============================================================================
# bump_sources.toml
# Bump feed points of the supplies, written by flow/drop.tcl
# ============================================================================

[power]
sources.VDD = [
  ["M9", 209.160, 27.160],
  ["M9", 209.160, 31.160],
  ["M9", 209.160, 35.160],
  ["M9", 209.160, 39.160],
  ["M9", 209.160, 77.160],
  ["M9", 209.160, 81.160],
  ["M9", 209.160, 85.160],
  ["M9", 209.160, 89.160],
  ["M9", 209.160, 127.160],
  ["M9", 209.160, 131.160],
  ["M9", 209.160, 135.160],
  ["M9", 209.160, 139.160],
  ["M9", 201.960, 27.160],
  ["M9", 201.960, 31.160],
  ["M9", 201.960, 35.160],
  ["M9", 201.960, 39.160],
  ["M9", 201.960, 77.160],
  ["M9", 201.960, 81.160],
  ["M9", 201.960, 85.160],
  ["M9", 201.960, 89.160],
  ["M9", 201.960, 127.160],
  ["M9", 201.960, 131.160],
  ["M9", 201.960, 135.160],
  ["M9", 201.960, 139.160],
  ["M9", 165.960, 27.160],
  ["M9", 165.960, 31.160],
  ["M9", 165.960, 35.160],
  ["M9", 165.960, 39.160],
  ["M9", 165.960, 77.160],
  ["M9", 165.960, 81.160],
  ["M9", 165.960, 85.160],
  ["M9", 165.960, 89.160],
  ["M9", 165.960, 127.160],
  ["M9", 165.960, 131.160],
  ["M9", 165.960, 135.160],
  ["M9", 165.960, 139.160],
  ["M9", 158.760, 27.160],
  ["M9", 158.760, 31.160],
  ["M9", 158.760, 35.160],
  ["M9", 158.760, 39.160],
  ["M9", 158.760, 77.160],
  ["M9", 158.760, 81.160],
  ["M9", 158.760, 85.160],
  ["M9", 158.760, 89.160],
  ["M9", 158.760, 127.160],
  ["M9", 158.760, 131.160],
  ["M9", 158.760, 135.160],
  ["M9", 158.760, 139.160],
  ["M9", 151.560, 27.160],
  ["M9", 151.560, 31.160],
  ["M9", 151.560, 35.160],
  ["M9", 151.560, 39.160],
  ["M9", 151.560, 77.160],
  ["M9", 151.560, 81.160],
  ["M9", 151.560, 85.160],
  ["M9", 151.560, 89.160],
  ["M9", 151.560, 127.160],
  ["M9", 151.560, 131.160],
  ["M9", 151.560, 135.160],
  ["M9", 151.560, 139.160],
  ["M9", 115.560, 27.160],
  ["M9", 115.560, 31.160],
  ["M9", 115.560, 35.160],
  ["M9", 115.560, 39.160],
  ["M9", 115.560, 77.160],
  ["M9", 115.560, 81.160],
  ["M9", 115.560, 85.160],
  ["M9", 115.560, 89.160],
  ["M9", 115.560, 127.160],
  ["M9", 115.560, 131.160],
  ["M9", 115.560, 135.160],
  ["M9", 115.560, 139.160],
  ["M9", 108.360, 27.160],
  ["M9", 108.360, 31.160],
  ["M9", 108.360, 35.160],
  ["M9", 108.360, 39.160],
  ["M9", 108.360, 77.160],
  ["M9", 108.360, 81.160],
  ["M9", 108.360, 85.160],
  ["M9", 108.360, 89.160],
  ["M9", 108.360, 127.160],
  ["M9", 108.360, 131.160],
  ["M9", 108.360, 135.160],
  ["M9", 108.360, 139.160],
  ["M9", 101.160, 27.160],
  ["M9", 101.160, 31.160],
  ["M9", 101.160, 35.160],
  ["M9", 101.160, 39.160],
  ["M9", 101.160, 77.160],
  ["M9", 101.160, 81.160],
  ["M9", 101.160, 85.160],
  ["M9", 101.160, 89.160],
  ["M9", 101.160, 127.160],
  ["M9", 101.160, 131.160],
  ["M9", 101.160, 135.160],
  ["M9", 101.160, 139.160],
  ["M9", 65.160, 27.160],
  ["M9", 65.160, 31.160],
  ["M9", 65.160, 35.160],
  ["M9", 65.160, 39.160],
  ["M9", 65.160, 77.160],
  ["M9", 65.160, 81.160],
  ["M9", 65.160, 85.160],
  ["M9", 65.160, 89.160],
  ["M9", 65.160, 127.160],
  ["M9", 65.160, 131.160],
  ["M9", 65.160, 135.160],
  ["M9", 65.160, 139.160],
  ["M9", 57.960, 27.160],
  ["M9", 57.960, 31.160],
  ["M9", 57.960, 35.160],
  ["M9", 57.960, 39.160],
  ["M9", 57.960, 77.160],
  ["M9", 57.960, 81.160],
  ["M9", 57.960, 85.160],
  ["M9", 57.960, 89.160],
  ["M9", 57.960, 127.160],
  ["M9", 57.960, 131.160],
  ["M9", 57.960, 135.160],
  ["M9", 57.960, 139.160],
  ["M9", 50.760, 27.160],
  ["M9", 50.760, 31.160],
  ["M9", 50.760, 35.160],
  ["M9", 50.760, 39.160],
  ["M9", 50.760, 77.160],
  ["M9", 50.760, 81.160],
  ["M9", 50.760, 85.160],
  ["M9", 50.760, 89.160],
  ["M9", 50.760, 127.160],
  ["M9", 50.760, 131.160],
  ["M9", 50.760, 135.160],
  ["M9", 50.760, 139.160],
  ["M9", 14.760, 27.160],
  ["M9", 14.760, 31.160],
  ["M9", 14.760, 35.160],
  ["M9", 14.760, 39.160],
  ["M9", 14.760, 77.160],
  ["M9", 14.760, 81.160],
  ["M9", 14.760, 85.160],
  ["M9", 14.760, 89.160],
  ["M9", 14.760, 127.160],
  ["M9", 14.760, 131.160],
  ["M9", 14.760, 135.160],
  ["M9", 14.760, 139.160],
  ["M9", 7.560, 27.160],
  ["M9", 7.560, 31.160],
  ["M9", 7.560, 35.160],
  ["M9", 7.560, 39.160],
  ["M9", 7.560, 77.160],
  ["M9", 7.560, 81.160],
  ["M9", 7.560, 85.160],
  ["M9", 7.560, 89.160],
  ["M9", 7.560, 127.160],
  ["M9", 7.560, 131.160],
  ["M9", 7.560, 135.160],
  ["M9", 7.560, 139.160],
]
sources.VSS = [
  ["M9", 191.160, 2.160],
  ["M9", 191.160, 6.160],
  ["M9", 191.160, 10.160],
  ["M9", 191.160, 14.160],
  ["M9", 191.160, 52.160],
  ["M9", 191.160, 56.160],
  ["M9", 191.160, 60.160],
  ["M9", 191.160, 64.160],
  ["M9", 191.160, 102.160],
  ["M9", 191.160, 106.160],
  ["M9", 191.160, 110.160],
  ["M9", 191.160, 114.160],
  ["M9", 191.160, 152.160],
  ["M9", 191.160, 156.160],
  ["M9", 191.160, 160.160],
  ["M9", 191.160, 164.160],
  ["M9", 183.960, 2.160],
  ["M9", 183.960, 6.160],
  ["M9", 183.960, 10.160],
  ["M9", 183.960, 14.160],
  ["M9", 183.960, 52.160],
  ["M9", 183.960, 56.160],
  ["M9", 183.960, 60.160],
  ["M9", 183.960, 64.160],
  ["M9", 183.960, 102.160],
  ["M9", 183.960, 106.160],
  ["M9", 183.960, 110.160],
  ["M9", 183.960, 114.160],
  ["M9", 183.960, 152.160],
  ["M9", 183.960, 156.160],
  ["M9", 183.960, 160.160],
  ["M9", 183.960, 164.160],
  ["M9", 176.760, 2.160],
  ["M9", 176.760, 6.160],
  ["M9", 176.760, 10.160],
  ["M9", 176.760, 14.160],
  ["M9", 176.760, 52.160],
  ["M9", 176.760, 56.160],
  ["M9", 176.760, 60.160],
  ["M9", 176.760, 64.160],
  ["M9", 176.760, 102.160],
  ["M9", 176.760, 106.160],
  ["M9", 176.760, 110.160],
  ["M9", 176.760, 114.160],
  ["M9", 176.760, 152.160],
  ["M9", 176.760, 156.160],
  ["M9", 176.760, 160.160],
  ["M9", 176.760, 164.160],
  ["M9", 140.760, 2.160],
  ["M9", 140.760, 6.160],
  ["M9", 140.760, 10.160],
  ["M9", 140.760, 14.160],
  ["M9", 140.760, 52.160],
  ["M9", 140.760, 56.160],
  ["M9", 140.760, 60.160],
  ["M9", 140.760, 64.160],
  ["M9", 140.760, 102.160],
  ["M9", 140.760, 106.160],
  ["M9", 140.760, 110.160],
  ["M9", 140.760, 114.160],
  ["M9", 140.760, 152.160],
  ["M9", 140.760, 156.160],
  ["M9", 140.760, 160.160],
  ["M9", 140.760, 164.160],
  ["M9", 133.560, 2.160],
  ["M9", 133.560, 6.160],
  ["M9", 133.560, 10.160],
  ["M9", 133.560, 14.160],
  ["M9", 133.560, 52.160],
  ["M9", 133.560, 56.160],
  ["M9", 133.560, 60.160],
  ["M9", 133.560, 64.160],
  ["M9", 133.560, 102.160],
  ["M9", 133.560, 106.160],
  ["M9", 133.560, 110.160],
  ["M9", 133.560, 114.160],
  ["M9", 133.560, 152.160],
  ["M9", 133.560, 156.160],
  ["M9", 133.560, 160.160],
  ["M9", 133.560, 164.160],
  ["M9", 126.360, 2.160],
  ["M9", 126.360, 6.160],
  ["M9", 126.360, 10.160],
  ["M9", 126.360, 14.160],
  ["M9", 126.360, 52.160],
  ["M9", 126.360, 56.160],
  ["M9", 126.360, 60.160],
  ["M9", 126.360, 64.160],
  ["M9", 126.360, 102.160],
  ["M9", 126.360, 106.160],
  ["M9", 126.360, 110.160],
  ["M9", 126.360, 114.160],
  ["M9", 126.360, 152.160],
  ["M9", 126.360, 156.160],
  ["M9", 126.360, 160.160],
  ["M9", 126.360, 164.160],
  ["M9", 90.360, 2.160],
  ["M9", 90.360, 6.160],
  ["M9", 90.360, 10.160],
  ["M9", 90.360, 14.160],
  ["M9", 90.360, 52.160],
  ["M9", 90.360, 56.160],
  ["M9", 90.360, 60.160],
  ["M9", 90.360, 64.160],
  ["M9", 90.360, 102.160],
  ["M9", 90.360, 106.160],
  ["M9", 90.360, 110.160],
  ["M9", 90.360, 114.160],
  ["M9", 90.360, 152.160],
  ["M9", 90.360, 156.160],
  ["M9", 90.360, 160.160],
  ["M9", 90.360, 164.160],
  ["M9", 83.160, 2.160],
  ["M9", 83.160, 6.160],
  ["M9", 83.160, 10.160],
  ["M9", 83.160, 14.160],
  ["M9", 83.160, 52.160],
  ["M9", 83.160, 56.160],
  ["M9", 83.160, 60.160],
  ["M9", 83.160, 64.160],
  ["M9", 83.160, 102.160],
  ["M9", 83.160, 106.160],
  ["M9", 83.160, 110.160],
  ["M9", 83.160, 114.160],
  ["M9", 83.160, 152.160],
  ["M9", 83.160, 156.160],
  ["M9", 83.160, 160.160],
  ["M9", 83.160, 164.160],
  ["M9", 75.960, 2.160],
  ["M9", 75.960, 6.160],
  ["M9", 75.960, 10.160],
  ["M9", 75.960, 14.160],
  ["M9", 75.960, 52.160],
  ["M9", 75.960, 56.160],
  ["M9", 75.960, 60.160],
  ["M9", 75.960, 64.160],
  ["M9", 75.960, 102.160],
  ["M9", 75.960, 106.160],
  ["M9", 75.960, 110.160],
  ["M9", 75.960, 114.160],
  ["M9", 75.960, 152.160],
  ["M9", 75.960, 156.160],
  ["M9", 75.960, 160.160],
  ["M9", 75.960, 164.160],
  ["M9", 39.960, 2.160],
  ["M9", 39.960, 6.160],
  ["M9", 39.960, 10.160],
  ["M9", 39.960, 14.160],
  ["M9", 39.960, 52.160],
  ["M9", 39.960, 56.160],
  ["M9", 39.960, 60.160],
  ["M9", 39.960, 64.160],
  ["M9", 39.960, 102.160],
  ["M9", 39.960, 106.160],
  ["M9", 39.960, 110.160],
  ["M9", 39.960, 114.160],
  ["M9", 39.960, 152.160],
  ["M9", 39.960, 156.160],
  ["M9", 39.960, 160.160],
  ["M9", 39.960, 164.160],
  ["M9", 32.760, 2.160],
  ["M9", 32.760, 6.160],
  ["M9", 32.760, 10.160],
  ["M9", 32.760, 14.160],
  ["M9", 32.760, 52.160],
  ["M9", 32.760, 56.160],
  ["M9", 32.760, 60.160],
  ["M9", 32.760, 64.160],
  ["M9", 32.760, 102.160],
  ["M9", 32.760, 106.160],
  ["M9", 32.760, 110.160],
  ["M9", 32.760, 114.160],
  ["M9", 32.760, 152.160],
  ["M9", 32.760, 156.160],
  ["M9", 32.760, 160.160],
  ["M9", 32.760, 164.160],
  ["M9", 25.560, 2.160],
  ["M9", 25.560, 6.160],
  ["M9", 25.560, 10.160],
  ["M9", 25.560, 14.160],
  ["M9", 25.560, 52.160],
  ["M9", 25.560, 56.160],
  ["M9", 25.560, 60.160],
  ["M9", 25.560, 64.160],
  ["M9", 25.560, 102.160],
  ["M9", 25.560, 106.160],
  ["M9", 25.560, 110.160],
  ["M9", 25.560, 114.160],
  ["M9", 25.560, 152.160],
  ["M9", 25.560, 156.160],
  ["M9", 25.560, 160.160],
  ["M9", 25.560, 164.160],
]
