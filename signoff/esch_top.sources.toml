# Feed points of every bump on M9, written by scripts/top_ir_estimate.tcl
# from the top floorplan (make top-ir-estimate writes build/esch_top/ir/sources.toml).

[power]
sources.VDD = [
  ["M9", 14.360, 18.480],
  ["M9", 14.360, 20.480],
  ["M9", 14.360, 22.480],
  ["M9", 14.360, 24.480],
  ["M9", 14.360, 26.480],
  ["M9", 14.360, 28.480],
  ["M9", 14.360, 30.480],
  ["M9", 14.360, 32.480],
  ["M9", 8.760, 18.480],
  ["M9", 8.760, 20.480],
  ["M9", 8.760, 22.480],
  ["M9", 8.760, 24.480],
  ["M9", 8.760, 26.480],
  ["M9", 8.760, 28.480],
  ["M9", 8.760, 30.480],
  ["M9", 8.760, 32.480],
  ["M9", 3.160, 18.480],
  ["M9", 3.160, 20.480],
  ["M9", 3.160, 22.480],
  ["M9", 3.160, 24.480],
  ["M9", 3.160, 26.480],
  ["M9", 3.160, 28.480],
  ["M9", 3.160, 30.480],
  ["M9", 3.160, 32.480],
  ["M9", 14.360, 118.280],
  ["M9", 14.360, 120.280],
  ["M9", 14.360, 122.280],
  ["M9", 14.360, 124.280],
  ["M9", 14.360, 126.280],
  ["M9", 14.360, 128.280],
  ["M9", 14.360, 130.280],
  ["M9", 14.360, 132.280],
  ["M9", 8.760, 118.280],
  ["M9", 8.760, 120.280],
  ["M9", 8.760, 122.280],
  ["M9", 8.760, 124.280],
  ["M9", 8.760, 126.280],
  ["M9", 8.760, 128.280],
  ["M9", 8.760, 130.280],
  ["M9", 8.760, 132.280],
  ["M9", 3.160, 118.280],
  ["M9", 3.160, 120.280],
  ["M9", 3.160, 122.280],
  ["M9", 3.160, 124.280],
  ["M9", 3.160, 126.280],
  ["M9", 3.160, 128.280],
  ["M9", 3.160, 130.280],
  ["M9", 3.160, 132.280],
  ["M9", 14.360, 218.280],
  ["M9", 14.360, 220.280],
  ["M9", 14.360, 222.280],
  ["M9", 14.360, 224.280],
  ["M9", 14.360, 226.280],
  ["M9", 14.360, 228.280],
  ["M9", 14.360, 230.280],
  ["M9", 14.360, 232.280],
  ["M9", 8.760, 218.280],
  ["M9", 8.760, 220.280],
  ["M9", 8.760, 222.280],
  ["M9", 8.760, 224.280],
  ["M9", 8.760, 226.280],
  ["M9", 8.760, 228.280],
  ["M9", 8.760, 230.280],
  ["M9", 8.760, 232.280],
  ["M9", 3.160, 218.280],
  ["M9", 3.160, 220.280],
  ["M9", 3.160, 222.280],
  ["M9", 3.160, 224.280],
  ["M9", 3.160, 226.280],
  ["M9", 3.160, 228.280],
  ["M9", 3.160, 230.280],
  ["M9", 3.160, 232.280],
  ["M9", 64.360, 68.280],
  ["M9", 64.360, 70.280],
  ["M9", 64.360, 72.280],
  ["M9", 64.360, 74.280],
  ["M9", 64.360, 76.280],
  ["M9", 64.360, 78.280],
  ["M9", 64.360, 80.280],
  ["M9", 64.360, 82.280],
  ["M9", 58.760, 68.280],
  ["M9", 58.760, 70.280],
  ["M9", 58.760, 72.280],
  ["M9", 58.760, 74.280],
  ["M9", 58.760, 76.280],
  ["M9", 58.760, 78.280],
  ["M9", 58.760, 80.280],
  ["M9", 58.760, 82.280],
  ["M9", 53.160, 68.280],
  ["M9", 53.160, 70.280],
  ["M9", 53.160, 72.280],
  ["M9", 53.160, 74.280],
  ["M9", 53.160, 76.280],
  ["M9", 53.160, 78.280],
  ["M9", 53.160, 80.280],
  ["M9", 53.160, 82.280],
  ["M9", 64.360, 168.280],
  ["M9", 64.360, 170.280],
  ["M9", 64.360, 172.280],
  ["M9", 64.360, 174.280],
  ["M9", 64.360, 176.280],
  ["M9", 64.360, 178.280],
  ["M9", 64.360, 180.280],
  ["M9", 64.360, 182.280],
  ["M9", 58.760, 168.280],
  ["M9", 58.760, 170.280],
  ["M9", 58.760, 172.280],
  ["M9", 58.760, 174.280],
  ["M9", 58.760, 176.280],
  ["M9", 58.760, 178.280],
  ["M9", 58.760, 180.280],
  ["M9", 58.760, 182.280],
  ["M9", 53.160, 168.280],
  ["M9", 53.160, 170.280],
  ["M9", 53.160, 172.280],
  ["M9", 53.160, 174.280],
  ["M9", 53.160, 176.280],
  ["M9", 53.160, 178.280],
  ["M9", 53.160, 180.280],
  ["M9", 53.160, 182.280],
  ["M9", 114.360, 18.480],
  ["M9", 114.360, 20.480],
  ["M9", 114.360, 22.480],
  ["M9", 114.360, 24.480],
  ["M9", 114.360, 26.480],
  ["M9", 114.360, 28.480],
  ["M9", 114.360, 30.480],
  ["M9", 114.360, 32.480],
  ["M9", 108.760, 18.480],
  ["M9", 108.760, 20.480],
  ["M9", 108.760, 22.480],
  ["M9", 108.760, 24.480],
  ["M9", 108.760, 26.480],
  ["M9", 108.760, 28.480],
  ["M9", 108.760, 30.480],
  ["M9", 108.760, 32.480],
  ["M9", 103.160, 18.480],
  ["M9", 103.160, 20.480],
  ["M9", 103.160, 22.480],
  ["M9", 103.160, 24.480],
  ["M9", 103.160, 26.480],
  ["M9", 103.160, 28.480],
  ["M9", 103.160, 30.480],
  ["M9", 103.160, 32.480],
  ["M9", 114.360, 118.280],
  ["M9", 114.360, 120.280],
  ["M9", 114.360, 122.280],
  ["M9", 114.360, 124.280],
  ["M9", 114.360, 126.280],
  ["M9", 114.360, 128.280],
  ["M9", 114.360, 130.280],
  ["M9", 114.360, 132.280],
  ["M9", 108.760, 118.280],
  ["M9", 108.760, 120.280],
  ["M9", 108.760, 122.280],
  ["M9", 108.760, 124.280],
  ["M9", 108.760, 126.280],
  ["M9", 108.760, 128.280],
  ["M9", 108.760, 130.280],
  ["M9", 108.760, 132.280],
  ["M9", 103.160, 118.280],
  ["M9", 103.160, 120.280],
  ["M9", 103.160, 122.280],
  ["M9", 103.160, 124.280],
  ["M9", 103.160, 126.280],
  ["M9", 103.160, 128.280],
  ["M9", 103.160, 130.280],
  ["M9", 103.160, 132.280],
  ["M9", 114.360, 218.280],
  ["M9", 114.360, 220.280],
  ["M9", 114.360, 222.280],
  ["M9", 114.360, 224.280],
  ["M9", 114.360, 226.280],
  ["M9", 114.360, 228.280],
  ["M9", 114.360, 230.280],
  ["M9", 114.360, 232.280],
  ["M9", 108.760, 218.280],
  ["M9", 108.760, 220.280],
  ["M9", 108.760, 222.280],
  ["M9", 108.760, 224.280],
  ["M9", 108.760, 226.280],
  ["M9", 108.760, 228.280],
  ["M9", 108.760, 230.280],
  ["M9", 108.760, 232.280],
  ["M9", 103.160, 218.280],
  ["M9", 103.160, 220.280],
  ["M9", 103.160, 222.280],
  ["M9", 103.160, 224.280],
  ["M9", 103.160, 226.280],
  ["M9", 103.160, 228.280],
  ["M9", 103.160, 230.280],
  ["M9", 103.160, 232.280],
  ["M9", 164.360, 68.280],
  ["M9", 164.360, 70.280],
  ["M9", 164.360, 72.280],
  ["M9", 164.360, 74.280],
  ["M9", 164.360, 76.280],
  ["M9", 164.360, 78.280],
  ["M9", 164.360, 80.280],
  ["M9", 164.360, 82.280],
  ["M9", 158.760, 68.280],
  ["M9", 158.760, 70.280],
  ["M9", 158.760, 72.280],
  ["M9", 158.760, 74.280],
  ["M9", 158.760, 76.280],
  ["M9", 158.760, 78.280],
  ["M9", 158.760, 80.280],
  ["M9", 158.760, 82.280],
  ["M9", 153.160, 68.280],
  ["M9", 153.160, 70.280],
  ["M9", 153.160, 72.280],
  ["M9", 153.160, 74.280],
  ["M9", 153.160, 76.280],
  ["M9", 153.160, 78.280],
  ["M9", 153.160, 80.280],
  ["M9", 153.160, 82.280],
  ["M9", 164.360, 168.280],
  ["M9", 164.360, 170.280],
  ["M9", 164.360, 172.280],
  ["M9", 164.360, 174.280],
  ["M9", 164.360, 176.280],
  ["M9", 164.360, 178.280],
  ["M9", 164.360, 180.280],
  ["M9", 164.360, 182.280],
  ["M9", 158.760, 168.280],
  ["M9", 158.760, 170.280],
  ["M9", 158.760, 172.280],
  ["M9", 158.760, 174.280],
  ["M9", 158.760, 176.280],
  ["M9", 158.760, 178.280],
  ["M9", 158.760, 180.280],
  ["M9", 158.760, 182.280],
  ["M9", 153.160, 168.280],
  ["M9", 153.160, 170.280],
  ["M9", 153.160, 172.280],
  ["M9", 153.160, 174.280],
  ["M9", 153.160, 176.280],
  ["M9", 153.160, 178.280],
  ["M9", 153.160, 180.280],
  ["M9", 153.160, 182.280],
  ["M9", 214.360, 18.480],
  ["M9", 214.360, 20.480],
  ["M9", 214.360, 22.480],
  ["M9", 214.360, 24.480],
  ["M9", 214.360, 26.480],
  ["M9", 214.360, 28.480],
  ["M9", 214.360, 30.480],
  ["M9", 214.360, 32.480],
  ["M9", 208.760, 18.480],
  ["M9", 208.760, 20.480],
  ["M9", 208.760, 22.480],
  ["M9", 208.760, 24.480],
  ["M9", 208.760, 26.480],
  ["M9", 208.760, 28.480],
  ["M9", 208.760, 30.480],
  ["M9", 208.760, 32.480],
  ["M9", 203.160, 18.480],
  ["M9", 203.160, 20.480],
  ["M9", 203.160, 22.480],
  ["M9", 203.160, 24.480],
  ["M9", 203.160, 26.480],
  ["M9", 203.160, 28.480],
  ["M9", 203.160, 30.480],
  ["M9", 203.160, 32.480],
  ["M9", 214.360, 118.280],
  ["M9", 214.360, 120.280],
  ["M9", 214.360, 122.280],
  ["M9", 214.360, 124.280],
  ["M9", 214.360, 126.280],
  ["M9", 214.360, 128.280],
  ["M9", 214.360, 130.280],
  ["M9", 214.360, 132.280],
  ["M9", 208.760, 118.280],
  ["M9", 208.760, 120.280],
  ["M9", 208.760, 122.280],
  ["M9", 208.760, 124.280],
  ["M9", 208.760, 126.280],
  ["M9", 208.760, 128.280],
  ["M9", 208.760, 130.280],
  ["M9", 208.760, 132.280],
  ["M9", 203.160, 118.280],
  ["M9", 203.160, 120.280],
  ["M9", 203.160, 122.280],
  ["M9", 203.160, 124.280],
  ["M9", 203.160, 126.280],
  ["M9", 203.160, 128.280],
  ["M9", 203.160, 130.280],
  ["M9", 203.160, 132.280],
  ["M9", 214.360, 218.280],
  ["M9", 214.360, 220.280],
  ["M9", 214.360, 222.280],
  ["M9", 214.360, 224.280],
  ["M9", 214.360, 226.280],
  ["M9", 214.360, 228.280],
  ["M9", 214.360, 230.280],
  ["M9", 214.360, 232.280],
  ["M9", 208.760, 218.280],
  ["M9", 208.760, 220.280],
  ["M9", 208.760, 222.280],
  ["M9", 208.760, 224.280],
  ["M9", 208.760, 226.280],
  ["M9", 208.760, 228.280],
  ["M9", 208.760, 230.280],
  ["M9", 208.760, 232.280],
  ["M9", 203.160, 218.280],
  ["M9", 203.160, 220.280],
  ["M9", 203.160, 222.280],
  ["M9", 203.160, 224.280],
  ["M9", 203.160, 226.280],
  ["M9", 203.160, 228.280],
  ["M9", 203.160, 230.280],
  ["M9", 203.160, 232.280]
]
sources.VSS = [
  ["M9", 17.160, 68.280],
  ["M9", 17.160, 70.280],
  ["M9", 17.160, 72.280],
  ["M9", 17.160, 74.280],
  ["M9", 17.160, 76.280],
  ["M9", 17.160, 78.280],
  ["M9", 17.160, 80.280],
  ["M9", 17.160, 82.280],
  ["M9", 11.560, 68.280],
  ["M9", 11.560, 70.280],
  ["M9", 11.560, 72.280],
  ["M9", 11.560, 74.280],
  ["M9", 11.560, 76.280],
  ["M9", 11.560, 78.280],
  ["M9", 11.560, 80.280],
  ["M9", 11.560, 82.280],
  ["M9", 5.960, 68.280],
  ["M9", 5.960, 70.280],
  ["M9", 5.960, 72.280],
  ["M9", 5.960, 74.280],
  ["M9", 5.960, 76.280],
  ["M9", 5.960, 78.280],
  ["M9", 5.960, 80.280],
  ["M9", 5.960, 82.280],
  ["M9", 17.160, 168.280],
  ["M9", 17.160, 170.280],
  ["M9", 17.160, 172.280],
  ["M9", 17.160, 174.280],
  ["M9", 17.160, 176.280],
  ["M9", 17.160, 178.280],
  ["M9", 17.160, 180.280],
  ["M9", 17.160, 182.280],
  ["M9", 11.560, 168.280],
  ["M9", 11.560, 170.280],
  ["M9", 11.560, 172.280],
  ["M9", 11.560, 174.280],
  ["M9", 11.560, 176.280],
  ["M9", 11.560, 178.280],
  ["M9", 11.560, 180.280],
  ["M9", 11.560, 182.280],
  ["M9", 5.960, 168.280],
  ["M9", 5.960, 170.280],
  ["M9", 5.960, 172.280],
  ["M9", 5.960, 174.280],
  ["M9", 5.960, 176.280],
  ["M9", 5.960, 178.280],
  ["M9", 5.960, 180.280],
  ["M9", 5.960, 182.280],
  ["M9", 67.160, 21.280],
  ["M9", 67.160, 23.280],
  ["M9", 67.160, 25.280],
  ["M9", 67.160, 27.280],
  ["M9", 67.160, 29.280],
  ["M9", 67.160, 31.280],
  ["M9", 61.560, 21.280],
  ["M9", 61.560, 23.280],
  ["M9", 61.560, 25.280],
  ["M9", 61.560, 27.280],
  ["M9", 61.560, 29.280],
  ["M9", 61.560, 31.280],
  ["M9", 55.960, 21.280],
  ["M9", 55.960, 23.280],
  ["M9", 55.960, 25.280],
  ["M9", 55.960, 27.280],
  ["M9", 55.960, 29.280],
  ["M9", 55.960, 31.280],
  ["M9", 67.160, 118.280],
  ["M9", 67.160, 120.280],
  ["M9", 67.160, 122.280],
  ["M9", 67.160, 124.280],
  ["M9", 67.160, 126.280],
  ["M9", 67.160, 128.280],
  ["M9", 67.160, 130.280],
  ["M9", 67.160, 132.280],
  ["M9", 61.560, 118.280],
  ["M9", 61.560, 120.280],
  ["M9", 61.560, 122.280],
  ["M9", 61.560, 124.280],
  ["M9", 61.560, 126.280],
  ["M9", 61.560, 128.280],
  ["M9", 61.560, 130.280],
  ["M9", 61.560, 132.280],
  ["M9", 55.960, 118.280],
  ["M9", 55.960, 120.280],
  ["M9", 55.960, 122.280],
  ["M9", 55.960, 124.280],
  ["M9", 55.960, 126.280],
  ["M9", 55.960, 128.280],
  ["M9", 55.960, 130.280],
  ["M9", 55.960, 132.280],
  ["M9", 67.160, 218.280],
  ["M9", 67.160, 220.280],
  ["M9", 67.160, 222.280],
  ["M9", 67.160, 224.280],
  ["M9", 67.160, 226.280],
  ["M9", 67.160, 228.280],
  ["M9", 67.160, 230.280],
  ["M9", 67.160, 232.280],
  ["M9", 61.560, 218.280],
  ["M9", 61.560, 220.280],
  ["M9", 61.560, 222.280],
  ["M9", 61.560, 224.280],
  ["M9", 61.560, 226.280],
  ["M9", 61.560, 228.280],
  ["M9", 61.560, 230.280],
  ["M9", 61.560, 232.280],
  ["M9", 55.960, 218.280],
  ["M9", 55.960, 220.280],
  ["M9", 55.960, 222.280],
  ["M9", 55.960, 224.280],
  ["M9", 55.960, 226.280],
  ["M9", 55.960, 228.280],
  ["M9", 55.960, 230.280],
  ["M9", 55.960, 232.280],
  ["M9", 117.160, 68.280],
  ["M9", 117.160, 70.280],
  ["M9", 117.160, 72.280],
  ["M9", 117.160, 74.280],
  ["M9", 117.160, 76.280],
  ["M9", 117.160, 78.280],
  ["M9", 117.160, 80.280],
  ["M9", 117.160, 82.280],
  ["M9", 111.560, 68.280],
  ["M9", 111.560, 70.280],
  ["M9", 111.560, 72.280],
  ["M9", 111.560, 74.280],
  ["M9", 111.560, 76.280],
  ["M9", 111.560, 78.280],
  ["M9", 111.560, 80.280],
  ["M9", 111.560, 82.280],
  ["M9", 105.960, 68.280],
  ["M9", 105.960, 70.280],
  ["M9", 105.960, 72.280],
  ["M9", 105.960, 74.280],
  ["M9", 105.960, 76.280],
  ["M9", 105.960, 78.280],
  ["M9", 105.960, 80.280],
  ["M9", 105.960, 82.280],
  ["M9", 117.160, 168.280],
  ["M9", 117.160, 170.280],
  ["M9", 117.160, 172.280],
  ["M9", 117.160, 174.280],
  ["M9", 117.160, 176.280],
  ["M9", 117.160, 178.280],
  ["M9", 117.160, 180.280],
  ["M9", 117.160, 182.280],
  ["M9", 111.560, 168.280],
  ["M9", 111.560, 170.280],
  ["M9", 111.560, 172.280],
  ["M9", 111.560, 174.280],
  ["M9", 111.560, 176.280],
  ["M9", 111.560, 178.280],
  ["M9", 111.560, 180.280],
  ["M9", 111.560, 182.280],
  ["M9", 105.960, 168.280],
  ["M9", 105.960, 170.280],
  ["M9", 105.960, 172.280],
  ["M9", 105.960, 174.280],
  ["M9", 105.960, 176.280],
  ["M9", 105.960, 178.280],
  ["M9", 105.960, 180.280],
  ["M9", 105.960, 182.280],
  ["M9", 167.160, 21.280],
  ["M9", 167.160, 23.280],
  ["M9", 167.160, 25.280],
  ["M9", 167.160, 27.280],
  ["M9", 167.160, 29.280],
  ["M9", 167.160, 31.280],
  ["M9", 161.560, 21.280],
  ["M9", 161.560, 23.280],
  ["M9", 161.560, 25.280],
  ["M9", 161.560, 27.280],
  ["M9", 161.560, 29.280],
  ["M9", 161.560, 31.280],
  ["M9", 155.960, 21.280],
  ["M9", 155.960, 23.280],
  ["M9", 155.960, 25.280],
  ["M9", 155.960, 27.280],
  ["M9", 155.960, 29.280],
  ["M9", 155.960, 31.280],
  ["M9", 167.160, 118.280],
  ["M9", 167.160, 120.280],
  ["M9", 167.160, 122.280],
  ["M9", 167.160, 124.280],
  ["M9", 167.160, 126.280],
  ["M9", 167.160, 128.280],
  ["M9", 167.160, 130.280],
  ["M9", 167.160, 132.280],
  ["M9", 161.560, 118.280],
  ["M9", 161.560, 120.280],
  ["M9", 161.560, 122.280],
  ["M9", 161.560, 124.280],
  ["M9", 161.560, 126.280],
  ["M9", 161.560, 128.280],
  ["M9", 161.560, 130.280],
  ["M9", 161.560, 132.280],
  ["M9", 155.960, 118.280],
  ["M9", 155.960, 120.280],
  ["M9", 155.960, 122.280],
  ["M9", 155.960, 124.280],
  ["M9", 155.960, 126.280],
  ["M9", 155.960, 128.280],
  ["M9", 155.960, 130.280],
  ["M9", 155.960, 132.280],
  ["M9", 167.160, 218.280],
  ["M9", 167.160, 220.280],
  ["M9", 167.160, 222.280],
  ["M9", 167.160, 224.280],
  ["M9", 167.160, 226.280],
  ["M9", 167.160, 228.280],
  ["M9", 167.160, 230.280],
  ["M9", 167.160, 232.280],
  ["M9", 161.560, 218.280],
  ["M9", 161.560, 220.280],
  ["M9", 161.560, 222.280],
  ["M9", 161.560, 224.280],
  ["M9", 161.560, 226.280],
  ["M9", 161.560, 228.280],
  ["M9", 161.560, 230.280],
  ["M9", 161.560, 232.280],
  ["M9", 155.960, 218.280],
  ["M9", 155.960, 220.280],
  ["M9", 155.960, 222.280],
  ["M9", 155.960, 224.280],
  ["M9", 155.960, 226.280],
  ["M9", 155.960, 228.280],
  ["M9", 155.960, 230.280],
  ["M9", 155.960, 232.280],
  ["M9", 217.160, 68.280],
  ["M9", 217.160, 70.280],
  ["M9", 217.160, 72.280],
  ["M9", 217.160, 74.280],
  ["M9", 217.160, 76.280],
  ["M9", 217.160, 78.280],
  ["M9", 217.160, 80.280],
  ["M9", 217.160, 82.280],
  ["M9", 211.560, 68.280],
  ["M9", 211.560, 70.280],
  ["M9", 211.560, 72.280],
  ["M9", 211.560, 74.280],
  ["M9", 211.560, 76.280],
  ["M9", 211.560, 78.280],
  ["M9", 211.560, 80.280],
  ["M9", 211.560, 82.280],
  ["M9", 205.960, 68.280],
  ["M9", 205.960, 70.280],
  ["M9", 205.960, 72.280],
  ["M9", 205.960, 74.280],
  ["M9", 205.960, 76.280],
  ["M9", 205.960, 78.280],
  ["M9", 205.960, 80.280],
  ["M9", 205.960, 82.280],
  ["M9", 217.160, 168.280],
  ["M9", 217.160, 170.280],
  ["M9", 217.160, 172.280],
  ["M9", 217.160, 174.280],
  ["M9", 217.160, 176.280],
  ["M9", 217.160, 178.280],
  ["M9", 217.160, 180.280],
  ["M9", 217.160, 182.280],
  ["M9", 211.560, 168.280],
  ["M9", 211.560, 170.280],
  ["M9", 211.560, 172.280],
  ["M9", 211.560, 174.280],
  ["M9", 211.560, 176.280],
  ["M9", 211.560, 178.280],
  ["M9", 211.560, 180.280],
  ["M9", 211.560, 182.280],
  ["M9", 205.960, 168.280],
  ["M9", 205.960, 170.280],
  ["M9", 205.960, 172.280],
  ["M9", 205.960, 174.280],
  ["M9", 205.960, 176.280],
  ["M9", 205.960, 178.280],
  ["M9", 205.960, 180.280],
  ["M9", 205.960, 182.280]
]
