# Feed points of every bump on M9, written by scripts/top_ir_estimate.tcl
# from the top floorplan (make top-ir-estimate writes build/esch_top/ir/sources.toml).

[power]
sources.VDD = [
  ["M9", 32.288, 18.480],
  ["M9", 32.288, 20.480],
  ["M9", 32.288, 22.480],
  ["M9", 32.288, 24.480],
  ["M9", 32.288, 26.480],
  ["M9", 32.288, 28.480],
  ["M9", 32.288, 30.480],
  ["M9", 32.288, 32.480],
  ["M9", 26.688, 18.480],
  ["M9", 26.688, 20.480],
  ["M9", 26.688, 22.480],
  ["M9", 26.688, 24.480],
  ["M9", 26.688, 26.480],
  ["M9", 26.688, 28.480],
  ["M9", 26.688, 30.480],
  ["M9", 26.688, 32.480],
  ["M9", 21.088, 18.480],
  ["M9", 21.088, 20.480],
  ["M9", 21.088, 22.480],
  ["M9", 21.088, 24.480],
  ["M9", 21.088, 26.480],
  ["M9", 21.088, 28.480],
  ["M9", 21.088, 30.480],
  ["M9", 21.088, 32.480],
  ["M9", 32.288, 118.280],
  ["M9", 32.288, 120.280],
  ["M9", 32.288, 122.280],
  ["M9", 32.288, 124.280],
  ["M9", 32.288, 126.280],
  ["M9", 32.288, 128.280],
  ["M9", 32.288, 130.280],
  ["M9", 32.288, 132.280],
  ["M9", 26.688, 118.280],
  ["M9", 26.688, 120.280],
  ["M9", 26.688, 122.280],
  ["M9", 26.688, 124.280],
  ["M9", 26.688, 126.280],
  ["M9", 26.688, 128.280],
  ["M9", 26.688, 130.280],
  ["M9", 26.688, 132.280],
  ["M9", 21.088, 118.280],
  ["M9", 21.088, 120.280],
  ["M9", 21.088, 122.280],
  ["M9", 21.088, 124.280],
  ["M9", 21.088, 126.280],
  ["M9", 21.088, 128.280],
  ["M9", 21.088, 130.280],
  ["M9", 21.088, 132.280],
  ["M9", 32.288, 218.280],
  ["M9", 32.288, 220.280],
  ["M9", 32.288, 222.280],
  ["M9", 32.288, 224.280],
  ["M9", 32.288, 226.280],
  ["M9", 32.288, 228.280],
  ["M9", 32.288, 230.280],
  ["M9", 32.288, 232.280],
  ["M9", 26.688, 218.280],
  ["M9", 26.688, 220.280],
  ["M9", 26.688, 222.280],
  ["M9", 26.688, 224.280],
  ["M9", 26.688, 226.280],
  ["M9", 26.688, 228.280],
  ["M9", 26.688, 230.280],
  ["M9", 26.688, 232.280],
  ["M9", 21.088, 218.280],
  ["M9", 21.088, 220.280],
  ["M9", 21.088, 222.280],
  ["M9", 21.088, 224.280],
  ["M9", 21.088, 226.280],
  ["M9", 21.088, 228.280],
  ["M9", 21.088, 230.280],
  ["M9", 21.088, 232.280],
  ["M9", 82.288, 68.280],
  ["M9", 82.288, 70.280],
  ["M9", 82.288, 72.280],
  ["M9", 82.288, 74.280],
  ["M9", 82.288, 76.280],
  ["M9", 82.288, 78.280],
  ["M9", 82.288, 80.280],
  ["M9", 82.288, 82.280],
  ["M9", 76.688, 68.280],
  ["M9", 76.688, 70.280],
  ["M9", 76.688, 72.280],
  ["M9", 76.688, 74.280],
  ["M9", 76.688, 76.280],
  ["M9", 76.688, 78.280],
  ["M9", 76.688, 80.280],
  ["M9", 76.688, 82.280],
  ["M9", 71.088, 68.280],
  ["M9", 71.088, 70.280],
  ["M9", 71.088, 72.280],
  ["M9", 71.088, 74.280],
  ["M9", 71.088, 76.280],
  ["M9", 71.088, 78.280],
  ["M9", 71.088, 80.280],
  ["M9", 71.088, 82.280],
  ["M9", 82.288, 168.280],
  ["M9", 82.288, 170.280],
  ["M9", 82.288, 172.280],
  ["M9", 82.288, 174.280],
  ["M9", 82.288, 176.280],
  ["M9", 82.288, 178.280],
  ["M9", 82.288, 180.280],
  ["M9", 82.288, 182.280],
  ["M9", 76.688, 168.280],
  ["M9", 76.688, 170.280],
  ["M9", 76.688, 172.280],
  ["M9", 76.688, 174.280],
  ["M9", 76.688, 176.280],
  ["M9", 76.688, 178.280],
  ["M9", 76.688, 180.280],
  ["M9", 76.688, 182.280],
  ["M9", 71.088, 168.280],
  ["M9", 71.088, 170.280],
  ["M9", 71.088, 172.280],
  ["M9", 71.088, 174.280],
  ["M9", 71.088, 176.280],
  ["M9", 71.088, 178.280],
  ["M9", 71.088, 180.280],
  ["M9", 71.088, 182.280],
  ["M9", 132.288, 18.480],
  ["M9", 132.288, 20.480],
  ["M9", 132.288, 22.480],
  ["M9", 132.288, 24.480],
  ["M9", 132.288, 26.480],
  ["M9", 132.288, 28.480],
  ["M9", 132.288, 30.480],
  ["M9", 132.288, 32.480],
  ["M9", 126.688, 18.480],
  ["M9", 126.688, 20.480],
  ["M9", 126.688, 22.480],
  ["M9", 126.688, 24.480],
  ["M9", 126.688, 26.480],
  ["M9", 126.688, 28.480],
  ["M9", 126.688, 30.480],
  ["M9", 126.688, 32.480],
  ["M9", 121.088, 18.480],
  ["M9", 121.088, 20.480],
  ["M9", 121.088, 22.480],
  ["M9", 121.088, 24.480],
  ["M9", 121.088, 26.480],
  ["M9", 121.088, 28.480],
  ["M9", 121.088, 30.480],
  ["M9", 121.088, 32.480],
  ["M9", 132.288, 118.280],
  ["M9", 132.288, 120.280],
  ["M9", 132.288, 122.280],
  ["M9", 132.288, 124.280],
  ["M9", 132.288, 126.280],
  ["M9", 132.288, 128.280],
  ["M9", 132.288, 130.280],
  ["M9", 132.288, 132.280],
  ["M9", 126.688, 118.280],
  ["M9", 126.688, 120.280],
  ["M9", 126.688, 122.280],
  ["M9", 126.688, 124.280],
  ["M9", 126.688, 126.280],
  ["M9", 126.688, 128.280],
  ["M9", 126.688, 130.280],
  ["M9", 126.688, 132.280],
  ["M9", 121.088, 118.280],
  ["M9", 121.088, 120.280],
  ["M9", 121.088, 122.280],
  ["M9", 121.088, 124.280],
  ["M9", 121.088, 126.280],
  ["M9", 121.088, 128.280],
  ["M9", 121.088, 130.280],
  ["M9", 121.088, 132.280],
  ["M9", 132.288, 218.280],
  ["M9", 132.288, 220.280],
  ["M9", 132.288, 222.280],
  ["M9", 132.288, 224.280],
  ["M9", 132.288, 226.280],
  ["M9", 132.288, 228.280],
  ["M9", 132.288, 230.280],
  ["M9", 132.288, 232.280],
  ["M9", 126.688, 218.280],
  ["M9", 126.688, 220.280],
  ["M9", 126.688, 222.280],
  ["M9", 126.688, 224.280],
  ["M9", 126.688, 226.280],
  ["M9", 126.688, 228.280],
  ["M9", 126.688, 230.280],
  ["M9", 126.688, 232.280],
  ["M9", 121.088, 218.280],
  ["M9", 121.088, 220.280],
  ["M9", 121.088, 222.280],
  ["M9", 121.088, 224.280],
  ["M9", 121.088, 226.280],
  ["M9", 121.088, 228.280],
  ["M9", 121.088, 230.280],
  ["M9", 121.088, 232.280],
  ["M9", 182.288, 68.280],
  ["M9", 182.288, 70.280],
  ["M9", 182.288, 72.280],
  ["M9", 182.288, 74.280],
  ["M9", 182.288, 76.280],
  ["M9", 182.288, 78.280],
  ["M9", 182.288, 80.280],
  ["M9", 182.288, 82.280],
  ["M9", 176.688, 68.280],
  ["M9", 176.688, 70.280],
  ["M9", 176.688, 72.280],
  ["M9", 176.688, 74.280],
  ["M9", 176.688, 76.280],
  ["M9", 176.688, 78.280],
  ["M9", 176.688, 80.280],
  ["M9", 176.688, 82.280],
  ["M9", 171.088, 68.280],
  ["M9", 171.088, 70.280],
  ["M9", 171.088, 72.280],
  ["M9", 171.088, 74.280],
  ["M9", 171.088, 76.280],
  ["M9", 171.088, 78.280],
  ["M9", 171.088, 80.280],
  ["M9", 171.088, 82.280],
  ["M9", 182.288, 168.280],
  ["M9", 182.288, 170.280],
  ["M9", 182.288, 172.280],
  ["M9", 182.288, 174.280],
  ["M9", 182.288, 176.280],
  ["M9", 182.288, 178.280],
  ["M9", 182.288, 180.280],
  ["M9", 182.288, 182.280],
  ["M9", 176.688, 168.280],
  ["M9", 176.688, 170.280],
  ["M9", 176.688, 172.280],
  ["M9", 176.688, 174.280],
  ["M9", 176.688, 176.280],
  ["M9", 176.688, 178.280],
  ["M9", 176.688, 180.280],
  ["M9", 176.688, 182.280],
  ["M9", 171.088, 168.280],
  ["M9", 171.088, 170.280],
  ["M9", 171.088, 172.280],
  ["M9", 171.088, 174.280],
  ["M9", 171.088, 176.280],
  ["M9", 171.088, 178.280],
  ["M9", 171.088, 180.280],
  ["M9", 171.088, 182.280],
  ["M9", 232.288, 18.480],
  ["M9", 232.288, 20.480],
  ["M9", 232.288, 22.480],
  ["M9", 232.288, 24.480],
  ["M9", 232.288, 26.480],
  ["M9", 232.288, 28.480],
  ["M9", 232.288, 30.480],
  ["M9", 232.288, 32.480],
  ["M9", 226.688, 18.480],
  ["M9", 226.688, 20.480],
  ["M9", 226.688, 22.480],
  ["M9", 226.688, 24.480],
  ["M9", 226.688, 26.480],
  ["M9", 226.688, 28.480],
  ["M9", 226.688, 30.480],
  ["M9", 226.688, 32.480],
  ["M9", 221.088, 18.480],
  ["M9", 221.088, 20.480],
  ["M9", 221.088, 22.480],
  ["M9", 221.088, 24.480],
  ["M9", 221.088, 26.480],
  ["M9", 221.088, 28.480],
  ["M9", 221.088, 30.480],
  ["M9", 221.088, 32.480],
  ["M9", 232.288, 118.280],
  ["M9", 232.288, 120.280],
  ["M9", 232.288, 122.280],
  ["M9", 232.288, 124.280],
  ["M9", 232.288, 126.280],
  ["M9", 232.288, 128.280],
  ["M9", 232.288, 130.280],
  ["M9", 232.288, 132.280],
  ["M9", 226.688, 118.280],
  ["M9", 226.688, 120.280],
  ["M9", 226.688, 122.280],
  ["M9", 226.688, 124.280],
  ["M9", 226.688, 126.280],
  ["M9", 226.688, 128.280],
  ["M9", 226.688, 130.280],
  ["M9", 226.688, 132.280],
  ["M9", 221.088, 118.280],
  ["M9", 221.088, 120.280],
  ["M9", 221.088, 122.280],
  ["M9", 221.088, 124.280],
  ["M9", 221.088, 126.280],
  ["M9", 221.088, 128.280],
  ["M9", 221.088, 130.280],
  ["M9", 221.088, 132.280],
  ["M9", 232.288, 218.280],
  ["M9", 232.288, 220.280],
  ["M9", 232.288, 222.280],
  ["M9", 232.288, 224.280],
  ["M9", 232.288, 226.280],
  ["M9", 232.288, 228.280],
  ["M9", 232.288, 230.280],
  ["M9", 232.288, 232.280],
  ["M9", 226.688, 218.280],
  ["M9", 226.688, 220.280],
  ["M9", 226.688, 222.280],
  ["M9", 226.688, 224.280],
  ["M9", 226.688, 226.280],
  ["M9", 226.688, 228.280],
  ["M9", 226.688, 230.280],
  ["M9", 226.688, 232.280],
  ["M9", 221.088, 218.280],
  ["M9", 221.088, 220.280],
  ["M9", 221.088, 222.280],
  ["M9", 221.088, 224.280],
  ["M9", 221.088, 226.280],
  ["M9", 221.088, 228.280],
  ["M9", 221.088, 230.280],
  ["M9", 221.088, 232.280]
]
sources.VSS = [
  ["M9", 35.088, 68.280],
  ["M9", 35.088, 70.280],
  ["M9", 35.088, 72.280],
  ["M9", 35.088, 74.280],
  ["M9", 35.088, 76.280],
  ["M9", 35.088, 78.280],
  ["M9", 35.088, 80.280],
  ["M9", 35.088, 82.280],
  ["M9", 29.488, 68.280],
  ["M9", 29.488, 70.280],
  ["M9", 29.488, 72.280],
  ["M9", 29.488, 74.280],
  ["M9", 29.488, 76.280],
  ["M9", 29.488, 78.280],
  ["M9", 29.488, 80.280],
  ["M9", 29.488, 82.280],
  ["M9", 23.888, 68.280],
  ["M9", 23.888, 70.280],
  ["M9", 23.888, 72.280],
  ["M9", 23.888, 74.280],
  ["M9", 23.888, 76.280],
  ["M9", 23.888, 78.280],
  ["M9", 23.888, 80.280],
  ["M9", 23.888, 82.280],
  ["M9", 35.088, 168.280],
  ["M9", 35.088, 170.280],
  ["M9", 35.088, 172.280],
  ["M9", 35.088, 174.280],
  ["M9", 35.088, 176.280],
  ["M9", 35.088, 178.280],
  ["M9", 35.088, 180.280],
  ["M9", 35.088, 182.280],
  ["M9", 29.488, 168.280],
  ["M9", 29.488, 170.280],
  ["M9", 29.488, 172.280],
  ["M9", 29.488, 174.280],
  ["M9", 29.488, 176.280],
  ["M9", 29.488, 178.280],
  ["M9", 29.488, 180.280],
  ["M9", 29.488, 182.280],
  ["M9", 23.888, 168.280],
  ["M9", 23.888, 170.280],
  ["M9", 23.888, 172.280],
  ["M9", 23.888, 174.280],
  ["M9", 23.888, 176.280],
  ["M9", 23.888, 178.280],
  ["M9", 23.888, 180.280],
  ["M9", 23.888, 182.280],
  ["M9", 85.088, 21.280],
  ["M9", 85.088, 23.280],
  ["M9", 85.088, 25.280],
  ["M9", 85.088, 27.280],
  ["M9", 85.088, 29.280],
  ["M9", 85.088, 31.280],
  ["M9", 79.488, 21.280],
  ["M9", 79.488, 23.280],
  ["M9", 79.488, 25.280],
  ["M9", 79.488, 27.280],
  ["M9", 79.488, 29.280],
  ["M9", 79.488, 31.280],
  ["M9", 73.888, 21.280],
  ["M9", 73.888, 23.280],
  ["M9", 73.888, 25.280],
  ["M9", 73.888, 27.280],
  ["M9", 73.888, 29.280],
  ["M9", 73.888, 31.280],
  ["M9", 85.088, 118.280],
  ["M9", 85.088, 120.280],
  ["M9", 85.088, 122.280],
  ["M9", 85.088, 124.280],
  ["M9", 85.088, 126.280],
  ["M9", 85.088, 128.280],
  ["M9", 85.088, 130.280],
  ["M9", 85.088, 132.280],
  ["M9", 79.488, 118.280],
  ["M9", 79.488, 120.280],
  ["M9", 79.488, 122.280],
  ["M9", 79.488, 124.280],
  ["M9", 79.488, 126.280],
  ["M9", 79.488, 128.280],
  ["M9", 79.488, 130.280],
  ["M9", 79.488, 132.280],
  ["M9", 73.888, 118.280],
  ["M9", 73.888, 120.280],
  ["M9", 73.888, 122.280],
  ["M9", 73.888, 124.280],
  ["M9", 73.888, 126.280],
  ["M9", 73.888, 128.280],
  ["M9", 73.888, 130.280],
  ["M9", 73.888, 132.280],
  ["M9", 85.088, 218.280],
  ["M9", 85.088, 220.280],
  ["M9", 85.088, 222.280],
  ["M9", 85.088, 224.280],
  ["M9", 85.088, 226.280],
  ["M9", 85.088, 228.280],
  ["M9", 85.088, 230.280],
  ["M9", 85.088, 232.280],
  ["M9", 79.488, 218.280],
  ["M9", 79.488, 220.280],
  ["M9", 79.488, 222.280],
  ["M9", 79.488, 224.280],
  ["M9", 79.488, 226.280],
  ["M9", 79.488, 228.280],
  ["M9", 79.488, 230.280],
  ["M9", 79.488, 232.280],
  ["M9", 73.888, 218.280],
  ["M9", 73.888, 220.280],
  ["M9", 73.888, 222.280],
  ["M9", 73.888, 224.280],
  ["M9", 73.888, 226.280],
  ["M9", 73.888, 228.280],
  ["M9", 73.888, 230.280],
  ["M9", 73.888, 232.280],
  ["M9", 135.088, 68.280],
  ["M9", 135.088, 70.280],
  ["M9", 135.088, 72.280],
  ["M9", 135.088, 74.280],
  ["M9", 135.088, 76.280],
  ["M9", 135.088, 78.280],
  ["M9", 135.088, 80.280],
  ["M9", 135.088, 82.280],
  ["M9", 129.488, 68.280],
  ["M9", 129.488, 70.280],
  ["M9", 129.488, 72.280],
  ["M9", 129.488, 74.280],
  ["M9", 129.488, 76.280],
  ["M9", 129.488, 78.280],
  ["M9", 129.488, 80.280],
  ["M9", 129.488, 82.280],
  ["M9", 123.888, 68.280],
  ["M9", 123.888, 70.280],
  ["M9", 123.888, 72.280],
  ["M9", 123.888, 74.280],
  ["M9", 123.888, 76.280],
  ["M9", 123.888, 78.280],
  ["M9", 123.888, 80.280],
  ["M9", 123.888, 82.280],
  ["M9", 135.088, 168.280],
  ["M9", 135.088, 170.280],
  ["M9", 135.088, 172.280],
  ["M9", 135.088, 174.280],
  ["M9", 135.088, 176.280],
  ["M9", 135.088, 178.280],
  ["M9", 135.088, 180.280],
  ["M9", 135.088, 182.280],
  ["M9", 129.488, 168.280],
  ["M9", 129.488, 170.280],
  ["M9", 129.488, 172.280],
  ["M9", 129.488, 174.280],
  ["M9", 129.488, 176.280],
  ["M9", 129.488, 178.280],
  ["M9", 129.488, 180.280],
  ["M9", 129.488, 182.280],
  ["M9", 123.888, 168.280],
  ["M9", 123.888, 170.280],
  ["M9", 123.888, 172.280],
  ["M9", 123.888, 174.280],
  ["M9", 123.888, 176.280],
  ["M9", 123.888, 178.280],
  ["M9", 123.888, 180.280],
  ["M9", 123.888, 182.280],
  ["M9", 185.088, 21.280],
  ["M9", 185.088, 23.280],
  ["M9", 185.088, 25.280],
  ["M9", 185.088, 27.280],
  ["M9", 185.088, 29.280],
  ["M9", 185.088, 31.280],
  ["M9", 179.488, 21.280],
  ["M9", 179.488, 23.280],
  ["M9", 179.488, 25.280],
  ["M9", 179.488, 27.280],
  ["M9", 179.488, 29.280],
  ["M9", 179.488, 31.280],
  ["M9", 173.888, 21.280],
  ["M9", 173.888, 23.280],
  ["M9", 173.888, 25.280],
  ["M9", 173.888, 27.280],
  ["M9", 173.888, 29.280],
  ["M9", 173.888, 31.280],
  ["M9", 185.088, 118.280],
  ["M9", 185.088, 120.280],
  ["M9", 185.088, 122.280],
  ["M9", 185.088, 124.280],
  ["M9", 185.088, 126.280],
  ["M9", 185.088, 128.280],
  ["M9", 185.088, 130.280],
  ["M9", 185.088, 132.280],
  ["M9", 179.488, 118.280],
  ["M9", 179.488, 120.280],
  ["M9", 179.488, 122.280],
  ["M9", 179.488, 124.280],
  ["M9", 179.488, 126.280],
  ["M9", 179.488, 128.280],
  ["M9", 179.488, 130.280],
  ["M9", 179.488, 132.280],
  ["M9", 173.888, 118.280],
  ["M9", 173.888, 120.280],
  ["M9", 173.888, 122.280],
  ["M9", 173.888, 124.280],
  ["M9", 173.888, 126.280],
  ["M9", 173.888, 128.280],
  ["M9", 173.888, 130.280],
  ["M9", 173.888, 132.280],
  ["M9", 185.088, 218.280],
  ["M9", 185.088, 220.280],
  ["M9", 185.088, 222.280],
  ["M9", 185.088, 224.280],
  ["M9", 185.088, 226.280],
  ["M9", 185.088, 228.280],
  ["M9", 185.088, 230.280],
  ["M9", 185.088, 232.280],
  ["M9", 179.488, 218.280],
  ["M9", 179.488, 220.280],
  ["M9", 179.488, 222.280],
  ["M9", 179.488, 224.280],
  ["M9", 179.488, 226.280],
  ["M9", 179.488, 228.280],
  ["M9", 179.488, 230.280],
  ["M9", 179.488, 232.280],
  ["M9", 173.888, 218.280],
  ["M9", 173.888, 220.280],
  ["M9", 173.888, 222.280],
  ["M9", 173.888, 224.280],
  ["M9", 173.888, 226.280],
  ["M9", 173.888, 228.280],
  ["M9", 173.888, 230.280],
  ["M9", 173.888, 232.280],
  ["M9", 235.088, 68.280],
  ["M9", 235.088, 70.280],
  ["M9", 235.088, 72.280],
  ["M9", 235.088, 74.280],
  ["M9", 235.088, 76.280],
  ["M9", 235.088, 78.280],
  ["M9", 235.088, 80.280],
  ["M9", 235.088, 82.280],
  ["M9", 229.488, 68.280],
  ["M9", 229.488, 70.280],
  ["M9", 229.488, 72.280],
  ["M9", 229.488, 74.280],
  ["M9", 229.488, 76.280],
  ["M9", 229.488, 78.280],
  ["M9", 229.488, 80.280],
  ["M9", 229.488, 82.280],
  ["M9", 223.888, 68.280],
  ["M9", 223.888, 70.280],
  ["M9", 223.888, 72.280],
  ["M9", 223.888, 74.280],
  ["M9", 223.888, 76.280],
  ["M9", 223.888, 78.280],
  ["M9", 223.888, 80.280],
  ["M9", 223.888, 82.280],
  ["M9", 235.088, 168.280],
  ["M9", 235.088, 170.280],
  ["M9", 235.088, 172.280],
  ["M9", 235.088, 174.280],
  ["M9", 235.088, 176.280],
  ["M9", 235.088, 178.280],
  ["M9", 235.088, 180.280],
  ["M9", 235.088, 182.280],
  ["M9", 229.488, 168.280],
  ["M9", 229.488, 170.280],
  ["M9", 229.488, 172.280],
  ["M9", 229.488, 174.280],
  ["M9", 229.488, 176.280],
  ["M9", 229.488, 178.280],
  ["M9", 229.488, 180.280],
  ["M9", 229.488, 182.280],
  ["M9", 223.888, 168.280],
  ["M9", 223.888, 170.280],
  ["M9", 223.888, 172.280],
  ["M9", 223.888, 174.280],
  ["M9", 223.888, 176.280],
  ["M9", 223.888, 178.280],
  ["M9", 223.888, 180.280],
  ["M9", 223.888, 182.280]
]
