# Seginus-dma supply bumps and power window of the base outline

# Supply bumps on the M9 straps, each rail on a 50 um pitch and VSS half a pitch over, as
# scripts/bump_sources.py writes them from the routed DEF. Each 16 um pad is given as points along
# the straps of its rail under it.
# Power over the bench's full-load window, from the first line to the end of the workload, as the
# own idle-power check reads it
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
sources.VDD = [
    ["M9", 14.494, 8.675], ["M9", 14.494, 10.275], ["M9", 14.494, 11.875], ["M9", 14.494, 13.475], ["M9", 14.494, 15.075], ["M9", 14.494, 16.675], ["M9", 14.494, 18.275], ["M9", 14.494, 19.875], ["M9", 14.494, 21.475], ["M9", 8.938, 8.675], ["M9", 8.938, 10.275], ["M9", 8.938, 11.875], ["M9", 8.938, 13.475], ["M9", 8.938, 15.075], ["M9", 8.938, 16.675], ["M9", 8.938, 18.275], ["M9", 8.938, 19.875], ["M9", 8.938, 21.475],
    ["M9", 14.494, 58.675], ["M9", 14.494, 60.275], ["M9", 14.494, 61.875], ["M9", 14.494, 63.475], ["M9", 14.494, 65.075], ["M9", 14.494, 66.675], ["M9", 14.494, 68.275], ["M9", 14.494, 69.875], ["M9", 14.494, 71.475], ["M9", 8.938, 58.675], ["M9", 8.938, 60.275], ["M9", 8.938, 61.875], ["M9", 8.938, 63.475], ["M9", 8.938, 65.075], ["M9", 8.938, 66.675], ["M9", 8.938, 68.275], ["M9", 8.938, 69.875], ["M9", 8.938, 71.475],
    ["M9", 14.494, 108.675], ["M9", 14.494, 110.275], ["M9", 14.494, 111.875], ["M9", 14.494, 113.475], ["M9", 14.494, 115.075], ["M9", 14.494, 116.675], ["M9", 14.494, 118.275], ["M9", 14.494, 119.875], ["M9", 14.494, 121.475], ["M9", 8.938, 108.675], ["M9", 8.938, 110.275], ["M9", 8.938, 111.875], ["M9", 8.938, 113.475], ["M9", 8.938, 115.075], ["M9", 8.938, 116.675], ["M9", 8.938, 118.275], ["M9", 8.938, 119.875], ["M9", 8.938, 121.475],
    ["M9", 14.494, 158.675], ["M9", 14.494, 160.275], ["M9", 14.494, 161.875], ["M9", 14.494, 163.475], ["M9", 14.494, 165.075], ["M9", 14.494, 166.675], ["M9", 14.494, 168.275], ["M9", 14.494, 169.875], ["M9", 14.494, 171.475], ["M9", 8.938, 158.675], ["M9", 8.938, 160.275], ["M9", 8.938, 161.875], ["M9", 8.938, 163.475], ["M9", 8.938, 165.075], ["M9", 8.938, 166.675], ["M9", 8.938, 168.275], ["M9", 8.938, 169.875], ["M9", 8.938, 171.475],
    ["M9", 14.494, 208.675], ["M9", 14.494, 210.275], ["M9", 14.494, 211.875], ["M9", 14.494, 213.475], ["M9", 14.494, 215.075], ["M9", 14.494, 216.675], ["M9", 14.494, 218.275], ["M9", 14.494, 219.875], ["M9", 14.494, 221.475], ["M9", 8.938, 208.675], ["M9", 8.938, 210.275], ["M9", 8.938, 211.875], ["M9", 8.938, 213.475], ["M9", 8.938, 215.075], ["M9", 8.938, 216.675], ["M9", 8.938, 218.275], ["M9", 8.938, 219.875], ["M9", 8.938, 221.475],
    ["M9", 64.498, 8.675], ["M9", 64.498, 10.275], ["M9", 64.498, 11.875], ["M9", 64.498, 13.475], ["M9", 64.498, 15.075], ["M9", 64.498, 16.675], ["M9", 64.498, 18.275], ["M9", 64.498, 19.875], ["M9", 64.498, 21.475], ["M9", 58.942, 8.675], ["M9", 58.942, 10.275], ["M9", 58.942, 11.875], ["M9", 58.942, 13.475], ["M9", 58.942, 15.075], ["M9", 58.942, 16.675], ["M9", 58.942, 18.275], ["M9", 58.942, 19.875], ["M9", 58.942, 21.475], ["M9", 53.386, 8.675], ["M9", 53.386, 10.275], ["M9", 53.386, 11.875], ["M9", 53.386, 13.475], ["M9", 53.386, 15.075], ["M9", 53.386, 16.675], ["M9", 53.386, 18.275], ["M9", 53.386, 19.875], ["M9", 53.386, 21.475],
    ["M9", 64.498, 58.675], ["M9", 64.498, 60.275], ["M9", 64.498, 61.875], ["M9", 64.498, 63.475], ["M9", 64.498, 65.075], ["M9", 64.498, 66.675], ["M9", 64.498, 68.275], ["M9", 64.498, 69.875], ["M9", 64.498, 71.475], ["M9", 58.942, 58.675], ["M9", 58.942, 60.275], ["M9", 58.942, 61.875], ["M9", 58.942, 63.475], ["M9", 58.942, 65.075], ["M9", 58.942, 66.675], ["M9", 58.942, 68.275], ["M9", 58.942, 69.875], ["M9", 58.942, 71.475], ["M9", 53.386, 58.675], ["M9", 53.386, 60.275], ["M9", 53.386, 61.875], ["M9", 53.386, 63.475], ["M9", 53.386, 65.075], ["M9", 53.386, 66.675], ["M9", 53.386, 68.275], ["M9", 53.386, 69.875], ["M9", 53.386, 71.475],
    ["M9", 64.498, 108.675], ["M9", 64.498, 110.275], ["M9", 64.498, 111.875], ["M9", 64.498, 113.475], ["M9", 64.498, 115.075], ["M9", 64.498, 116.675], ["M9", 64.498, 118.275], ["M9", 64.498, 119.875], ["M9", 64.498, 121.475], ["M9", 58.942, 108.675], ["M9", 58.942, 110.275], ["M9", 58.942, 111.875], ["M9", 58.942, 113.475], ["M9", 58.942, 115.075], ["M9", 58.942, 116.675], ["M9", 58.942, 118.275], ["M9", 58.942, 119.875], ["M9", 58.942, 121.475], ["M9", 53.386, 108.675], ["M9", 53.386, 110.275], ["M9", 53.386, 111.875], ["M9", 53.386, 113.475], ["M9", 53.386, 115.075], ["M9", 53.386, 116.675], ["M9", 53.386, 118.275], ["M9", 53.386, 119.875], ["M9", 53.386, 121.475],
    ["M9", 64.498, 158.675], ["M9", 64.498, 160.275], ["M9", 64.498, 161.875], ["M9", 64.498, 163.475], ["M9", 64.498, 165.075], ["M9", 64.498, 166.675], ["M9", 64.498, 168.275], ["M9", 64.498, 169.875], ["M9", 64.498, 171.475], ["M9", 58.942, 158.675], ["M9", 58.942, 160.275], ["M9", 58.942, 161.875], ["M9", 58.942, 163.475], ["M9", 58.942, 165.075], ["M9", 58.942, 166.675], ["M9", 58.942, 168.275], ["M9", 58.942, 169.875], ["M9", 58.942, 171.475], ["M9", 53.386, 158.675], ["M9", 53.386, 160.275], ["M9", 53.386, 161.875], ["M9", 53.386, 163.475], ["M9", 53.386, 165.075], ["M9", 53.386, 166.675], ["M9", 53.386, 168.275], ["M9", 53.386, 169.875], ["M9", 53.386, 171.475],
    ["M9", 64.498, 208.675], ["M9", 64.498, 210.275], ["M9", 64.498, 211.875], ["M9", 64.498, 213.475], ["M9", 64.498, 215.075], ["M9", 64.498, 216.675], ["M9", 64.498, 218.275], ["M9", 64.498, 219.875], ["M9", 64.498, 221.475], ["M9", 58.942, 208.675], ["M9", 58.942, 210.275], ["M9", 58.942, 211.875], ["M9", 58.942, 213.475], ["M9", 58.942, 215.075], ["M9", 58.942, 216.675], ["M9", 58.942, 218.275], ["M9", 58.942, 219.875], ["M9", 58.942, 221.475], ["M9", 53.386, 208.675], ["M9", 53.386, 210.275], ["M9", 53.386, 211.875], ["M9", 53.386, 213.475], ["M9", 53.386, 215.075], ["M9", 53.386, 216.675], ["M9", 53.386, 218.275], ["M9", 53.386, 219.875], ["M9", 53.386, 221.475],
    ["M9", 114.502, 8.675], ["M9", 114.502, 10.275], ["M9", 114.502, 11.875], ["M9", 114.502, 13.475], ["M9", 114.502, 15.075], ["M9", 114.502, 16.675], ["M9", 114.502, 18.275], ["M9", 114.502, 19.875], ["M9", 114.502, 21.475], ["M9", 108.946, 8.675], ["M9", 108.946, 10.275], ["M9", 108.946, 11.875], ["M9", 108.946, 13.475], ["M9", 108.946, 15.075], ["M9", 108.946, 16.675], ["M9", 108.946, 18.275], ["M9", 108.946, 19.875], ["M9", 108.946, 21.475], ["M9", 103.390, 8.675], ["M9", 103.390, 10.275], ["M9", 103.390, 11.875], ["M9", 103.390, 13.475], ["M9", 103.390, 15.075], ["M9", 103.390, 16.675], ["M9", 103.390, 18.275], ["M9", 103.390, 19.875], ["M9", 103.390, 21.475],
    ["M9", 114.502, 58.675], ["M9", 114.502, 60.275], ["M9", 114.502, 61.875], ["M9", 114.502, 63.475], ["M9", 114.502, 65.075], ["M9", 114.502, 66.675], ["M9", 114.502, 68.275], ["M9", 114.502, 69.875], ["M9", 114.502, 71.475], ["M9", 108.946, 58.675], ["M9", 108.946, 60.275], ["M9", 108.946, 61.875], ["M9", 108.946, 63.475], ["M9", 108.946, 65.075], ["M9", 108.946, 66.675], ["M9", 108.946, 68.275], ["M9", 108.946, 69.875], ["M9", 108.946, 71.475], ["M9", 103.390, 58.675], ["M9", 103.390, 60.275], ["M9", 103.390, 61.875], ["M9", 103.390, 63.475], ["M9", 103.390, 65.075], ["M9", 103.390, 66.675], ["M9", 103.390, 68.275], ["M9", 103.390, 69.875], ["M9", 103.390, 71.475],
    ["M9", 114.502, 108.675], ["M9", 114.502, 110.275], ["M9", 114.502, 111.875], ["M9", 114.502, 113.475], ["M9", 114.502, 115.075], ["M9", 114.502, 116.675], ["M9", 114.502, 118.275], ["M9", 114.502, 119.875], ["M9", 114.502, 121.475], ["M9", 108.946, 108.675], ["M9", 108.946, 110.275], ["M9", 108.946, 111.875], ["M9", 108.946, 113.475], ["M9", 108.946, 115.075], ["M9", 108.946, 116.675], ["M9", 108.946, 118.275], ["M9", 108.946, 119.875], ["M9", 108.946, 121.475], ["M9", 103.390, 108.675], ["M9", 103.390, 110.275], ["M9", 103.390, 111.875], ["M9", 103.390, 113.475], ["M9", 103.390, 115.075], ["M9", 103.390, 116.675], ["M9", 103.390, 118.275], ["M9", 103.390, 119.875], ["M9", 103.390, 121.475],
    ["M9", 114.502, 158.675], ["M9", 114.502, 160.275], ["M9", 114.502, 161.875], ["M9", 114.502, 163.475], ["M9", 114.502, 165.075], ["M9", 114.502, 166.675], ["M9", 114.502, 168.275], ["M9", 114.502, 169.875], ["M9", 114.502, 171.475], ["M9", 108.946, 158.675], ["M9", 108.946, 160.275], ["M9", 108.946, 161.875], ["M9", 108.946, 163.475], ["M9", 108.946, 165.075], ["M9", 108.946, 166.675], ["M9", 108.946, 168.275], ["M9", 108.946, 169.875], ["M9", 108.946, 171.475], ["M9", 103.390, 158.675], ["M9", 103.390, 160.275], ["M9", 103.390, 161.875], ["M9", 103.390, 163.475], ["M9", 103.390, 165.075], ["M9", 103.390, 166.675], ["M9", 103.390, 168.275], ["M9", 103.390, 169.875], ["M9", 103.390, 171.475],
    ["M9", 114.502, 208.675], ["M9", 114.502, 210.275], ["M9", 114.502, 211.875], ["M9", 114.502, 213.475], ["M9", 114.502, 215.075], ["M9", 114.502, 216.675], ["M9", 114.502, 218.275], ["M9", 114.502, 219.875], ["M9", 114.502, 221.475], ["M9", 108.946, 208.675], ["M9", 108.946, 210.275], ["M9", 108.946, 211.875], ["M9", 108.946, 213.475], ["M9", 108.946, 215.075], ["M9", 108.946, 216.675], ["M9", 108.946, 218.275], ["M9", 108.946, 219.875], ["M9", 108.946, 221.475], ["M9", 103.390, 208.675], ["M9", 103.390, 210.275], ["M9", 103.390, 211.875], ["M9", 103.390, 213.475], ["M9", 103.390, 215.075], ["M9", 103.390, 216.675], ["M9", 103.390, 218.275], ["M9", 103.390, 219.875], ["M9", 103.390, 221.475],
    ["M9", 164.506, 8.675], ["M9", 164.506, 10.275], ["M9", 164.506, 11.875], ["M9", 164.506, 13.475], ["M9", 164.506, 15.075], ["M9", 164.506, 16.675], ["M9", 164.506, 18.275], ["M9", 164.506, 19.875], ["M9", 164.506, 21.475], ["M9", 158.950, 8.675], ["M9", 158.950, 10.275], ["M9", 158.950, 11.875], ["M9", 158.950, 13.475], ["M9", 158.950, 15.075], ["M9", 158.950, 16.675], ["M9", 158.950, 18.275], ["M9", 158.950, 19.875], ["M9", 158.950, 21.475], ["M9", 153.394, 8.675], ["M9", 153.394, 10.275], ["M9", 153.394, 11.875], ["M9", 153.394, 13.475], ["M9", 153.394, 15.075], ["M9", 153.394, 16.675], ["M9", 153.394, 18.275], ["M9", 153.394, 19.875], ["M9", 153.394, 21.475],
    ["M9", 164.506, 58.675], ["M9", 164.506, 60.275], ["M9", 164.506, 61.875], ["M9", 164.506, 63.475], ["M9", 164.506, 65.075], ["M9", 164.506, 66.675], ["M9", 164.506, 68.275], ["M9", 164.506, 69.875], ["M9", 164.506, 71.475], ["M9", 158.950, 58.675], ["M9", 158.950, 60.275], ["M9", 158.950, 61.875], ["M9", 158.950, 63.475], ["M9", 158.950, 65.075], ["M9", 158.950, 66.675], ["M9", 158.950, 68.275], ["M9", 158.950, 69.875], ["M9", 158.950, 71.475], ["M9", 153.394, 58.675], ["M9", 153.394, 60.275], ["M9", 153.394, 61.875], ["M9", 153.394, 63.475], ["M9", 153.394, 65.075], ["M9", 153.394, 66.675], ["M9", 153.394, 68.275], ["M9", 153.394, 69.875], ["M9", 153.394, 71.475],
    ["M9", 164.506, 108.675], ["M9", 164.506, 110.275], ["M9", 164.506, 111.875], ["M9", 164.506, 113.475], ["M9", 164.506, 115.075], ["M9", 164.506, 116.675], ["M9", 164.506, 118.275], ["M9", 164.506, 119.875], ["M9", 164.506, 121.475], ["M9", 158.950, 108.675], ["M9", 158.950, 110.275], ["M9", 158.950, 111.875], ["M9", 158.950, 113.475], ["M9", 158.950, 115.075], ["M9", 158.950, 116.675], ["M9", 158.950, 118.275], ["M9", 158.950, 119.875], ["M9", 158.950, 121.475], ["M9", 153.394, 108.675], ["M9", 153.394, 110.275], ["M9", 153.394, 111.875], ["M9", 153.394, 113.475], ["M9", 153.394, 115.075], ["M9", 153.394, 116.675], ["M9", 153.394, 118.275], ["M9", 153.394, 119.875], ["M9", 153.394, 121.475],
    ["M9", 164.506, 158.675], ["M9", 164.506, 160.275], ["M9", 164.506, 161.875], ["M9", 164.506, 163.475], ["M9", 164.506, 165.075], ["M9", 164.506, 166.675], ["M9", 164.506, 168.275], ["M9", 164.506, 169.875], ["M9", 164.506, 171.475], ["M9", 158.950, 158.675], ["M9", 158.950, 160.275], ["M9", 158.950, 161.875], ["M9", 158.950, 163.475], ["M9", 158.950, 165.075], ["M9", 158.950, 166.675], ["M9", 158.950, 168.275], ["M9", 158.950, 169.875], ["M9", 158.950, 171.475], ["M9", 153.394, 158.675], ["M9", 153.394, 160.275], ["M9", 153.394, 161.875], ["M9", 153.394, 163.475], ["M9", 153.394, 165.075], ["M9", 153.394, 166.675], ["M9", 153.394, 168.275], ["M9", 153.394, 169.875], ["M9", 153.394, 171.475],
    ["M9", 164.506, 208.675], ["M9", 164.506, 210.275], ["M9", 164.506, 211.875], ["M9", 164.506, 213.475], ["M9", 164.506, 215.075], ["M9", 164.506, 216.675], ["M9", 164.506, 218.275], ["M9", 164.506, 219.875], ["M9", 164.506, 221.475], ["M9", 158.950, 208.675], ["M9", 158.950, 210.275], ["M9", 158.950, 211.875], ["M9", 158.950, 213.475], ["M9", 158.950, 215.075], ["M9", 158.950, 216.675], ["M9", 158.950, 218.275], ["M9", 158.950, 219.875], ["M9", 158.950, 221.475], ["M9", 153.394, 208.675], ["M9", 153.394, 210.275], ["M9", 153.394, 211.875], ["M9", 153.394, 213.475], ["M9", 153.394, 215.075], ["M9", 153.394, 216.675], ["M9", 153.394, 218.275], ["M9", 153.394, 219.875], ["M9", 153.394, 221.475],
]
sources.VSS = [
    ["M9", 39.496, 33.675], ["M9", 39.496, 35.275], ["M9", 39.496, 36.875], ["M9", 39.496, 38.475], ["M9", 39.496, 40.075], ["M9", 39.496, 41.675], ["M9", 39.496, 43.275], ["M9", 39.496, 44.875], ["M9", 39.496, 46.475], ["M9", 33.940, 33.675], ["M9", 33.940, 35.275], ["M9", 33.940, 36.875], ["M9", 33.940, 38.475], ["M9", 33.940, 40.075], ["M9", 33.940, 41.675], ["M9", 33.940, 43.275], ["M9", 33.940, 44.875], ["M9", 33.940, 46.475], ["M9", 28.384, 33.675], ["M9", 28.384, 35.275], ["M9", 28.384, 36.875], ["M9", 28.384, 38.475], ["M9", 28.384, 40.075], ["M9", 28.384, 41.675], ["M9", 28.384, 43.275], ["M9", 28.384, 44.875], ["M9", 28.384, 46.475],
    ["M9", 39.496, 83.675], ["M9", 39.496, 85.275], ["M9", 39.496, 86.875], ["M9", 39.496, 88.475], ["M9", 39.496, 90.075], ["M9", 39.496, 91.675], ["M9", 39.496, 93.275], ["M9", 39.496, 94.875], ["M9", 39.496, 96.475], ["M9", 33.940, 83.675], ["M9", 33.940, 85.275], ["M9", 33.940, 86.875], ["M9", 33.940, 88.475], ["M9", 33.940, 90.075], ["M9", 33.940, 91.675], ["M9", 33.940, 93.275], ["M9", 33.940, 94.875], ["M9", 33.940, 96.475], ["M9", 28.384, 83.675], ["M9", 28.384, 85.275], ["M9", 28.384, 86.875], ["M9", 28.384, 88.475], ["M9", 28.384, 90.075], ["M9", 28.384, 91.675], ["M9", 28.384, 93.275], ["M9", 28.384, 94.875], ["M9", 28.384, 96.475],
    ["M9", 39.496, 133.675], ["M9", 39.496, 135.275], ["M9", 39.496, 136.875], ["M9", 39.496, 138.475], ["M9", 39.496, 140.075], ["M9", 39.496, 141.675], ["M9", 39.496, 143.275], ["M9", 39.496, 144.875], ["M9", 39.496, 146.475], ["M9", 33.940, 133.675], ["M9", 33.940, 135.275], ["M9", 33.940, 136.875], ["M9", 33.940, 138.475], ["M9", 33.940, 140.075], ["M9", 33.940, 141.675], ["M9", 33.940, 143.275], ["M9", 33.940, 144.875], ["M9", 33.940, 146.475], ["M9", 28.384, 133.675], ["M9", 28.384, 135.275], ["M9", 28.384, 136.875], ["M9", 28.384, 138.475], ["M9", 28.384, 140.075], ["M9", 28.384, 141.675], ["M9", 28.384, 143.275], ["M9", 28.384, 144.875], ["M9", 28.384, 146.475],
    ["M9", 39.496, 183.675], ["M9", 39.496, 185.275], ["M9", 39.496, 186.875], ["M9", 39.496, 188.475], ["M9", 39.496, 190.075], ["M9", 39.496, 191.675], ["M9", 39.496, 193.275], ["M9", 39.496, 194.875], ["M9", 39.496, 196.475], ["M9", 33.940, 183.675], ["M9", 33.940, 185.275], ["M9", 33.940, 186.875], ["M9", 33.940, 188.475], ["M9", 33.940, 190.075], ["M9", 33.940, 191.675], ["M9", 33.940, 193.275], ["M9", 33.940, 194.875], ["M9", 33.940, 196.475], ["M9", 28.384, 183.675], ["M9", 28.384, 185.275], ["M9", 28.384, 186.875], ["M9", 28.384, 188.475], ["M9", 28.384, 190.075], ["M9", 28.384, 191.675], ["M9", 28.384, 193.275], ["M9", 28.384, 194.875], ["M9", 28.384, 196.475],
    ["M9", 39.496, 233.675], ["M9", 39.496, 235.275], ["M9", 39.496, 236.875], ["M9", 39.496, 238.475], ["M9", 39.496, 240.075], ["M9", 39.496, 241.675], ["M9", 39.496, 243.275], ["M9", 39.496, 244.875], ["M9", 39.496, 246.475], ["M9", 33.940, 233.675], ["M9", 33.940, 235.275], ["M9", 33.940, 236.875], ["M9", 33.940, 238.475], ["M9", 33.940, 240.075], ["M9", 33.940, 241.675], ["M9", 33.940, 243.275], ["M9", 33.940, 244.875], ["M9", 33.940, 246.475], ["M9", 28.384, 233.675], ["M9", 28.384, 235.275], ["M9", 28.384, 236.875], ["M9", 28.384, 238.475], ["M9", 28.384, 240.075], ["M9", 28.384, 241.675], ["M9", 28.384, 243.275], ["M9", 28.384, 244.875], ["M9", 28.384, 246.475],
    ["M9", 89.500, 33.675], ["M9", 89.500, 35.275], ["M9", 89.500, 36.875], ["M9", 89.500, 38.475], ["M9", 89.500, 40.075], ["M9", 89.500, 41.675], ["M9", 89.500, 43.275], ["M9", 89.500, 44.875], ["M9", 89.500, 46.475], ["M9", 83.944, 33.675], ["M9", 83.944, 35.275], ["M9", 83.944, 36.875], ["M9", 83.944, 38.475], ["M9", 83.944, 40.075], ["M9", 83.944, 41.675], ["M9", 83.944, 43.275], ["M9", 83.944, 44.875], ["M9", 83.944, 46.475], ["M9", 78.388, 33.675], ["M9", 78.388, 35.275], ["M9", 78.388, 36.875], ["M9", 78.388, 38.475], ["M9", 78.388, 40.075], ["M9", 78.388, 41.675], ["M9", 78.388, 43.275], ["M9", 78.388, 44.875], ["M9", 78.388, 46.475],
    ["M9", 89.500, 83.675], ["M9", 89.500, 85.275], ["M9", 89.500, 86.875], ["M9", 89.500, 88.475], ["M9", 89.500, 90.075], ["M9", 89.500, 91.675], ["M9", 89.500, 93.275], ["M9", 89.500, 94.875], ["M9", 89.500, 96.475], ["M9", 83.944, 83.675], ["M9", 83.944, 85.275], ["M9", 83.944, 86.875], ["M9", 83.944, 88.475], ["M9", 83.944, 90.075], ["M9", 83.944, 91.675], ["M9", 83.944, 93.275], ["M9", 83.944, 94.875], ["M9", 83.944, 96.475], ["M9", 78.388, 83.675], ["M9", 78.388, 85.275], ["M9", 78.388, 86.875], ["M9", 78.388, 88.475], ["M9", 78.388, 90.075], ["M9", 78.388, 91.675], ["M9", 78.388, 93.275], ["M9", 78.388, 94.875], ["M9", 78.388, 96.475],
    ["M9", 89.500, 133.675], ["M9", 89.500, 135.275], ["M9", 89.500, 136.875], ["M9", 89.500, 138.475], ["M9", 89.500, 140.075], ["M9", 89.500, 141.675], ["M9", 89.500, 143.275], ["M9", 89.500, 144.875], ["M9", 89.500, 146.475], ["M9", 83.944, 133.675], ["M9", 83.944, 135.275], ["M9", 83.944, 136.875], ["M9", 83.944, 138.475], ["M9", 83.944, 140.075], ["M9", 83.944, 141.675], ["M9", 83.944, 143.275], ["M9", 83.944, 144.875], ["M9", 83.944, 146.475], ["M9", 78.388, 133.675], ["M9", 78.388, 135.275], ["M9", 78.388, 136.875], ["M9", 78.388, 138.475], ["M9", 78.388, 140.075], ["M9", 78.388, 141.675], ["M9", 78.388, 143.275], ["M9", 78.388, 144.875], ["M9", 78.388, 146.475],
    ["M9", 89.500, 183.675], ["M9", 89.500, 185.275], ["M9", 89.500, 186.875], ["M9", 89.500, 188.475], ["M9", 89.500, 190.075], ["M9", 89.500, 191.675], ["M9", 89.500, 193.275], ["M9", 89.500, 194.875], ["M9", 89.500, 196.475], ["M9", 83.944, 183.675], ["M9", 83.944, 185.275], ["M9", 83.944, 186.875], ["M9", 83.944, 188.475], ["M9", 83.944, 190.075], ["M9", 83.944, 191.675], ["M9", 83.944, 193.275], ["M9", 83.944, 194.875], ["M9", 83.944, 196.475], ["M9", 78.388, 183.675], ["M9", 78.388, 185.275], ["M9", 78.388, 186.875], ["M9", 78.388, 188.475], ["M9", 78.388, 190.075], ["M9", 78.388, 191.675], ["M9", 78.388, 193.275], ["M9", 78.388, 194.875], ["M9", 78.388, 196.475],
    ["M9", 89.500, 233.675], ["M9", 89.500, 235.275], ["M9", 89.500, 236.875], ["M9", 89.500, 238.475], ["M9", 89.500, 240.075], ["M9", 89.500, 241.675], ["M9", 89.500, 243.275], ["M9", 89.500, 244.875], ["M9", 89.500, 246.475], ["M9", 83.944, 233.675], ["M9", 83.944, 235.275], ["M9", 83.944, 236.875], ["M9", 83.944, 238.475], ["M9", 83.944, 240.075], ["M9", 83.944, 241.675], ["M9", 83.944, 243.275], ["M9", 83.944, 244.875], ["M9", 83.944, 246.475], ["M9", 78.388, 233.675], ["M9", 78.388, 235.275], ["M9", 78.388, 236.875], ["M9", 78.388, 238.475], ["M9", 78.388, 240.075], ["M9", 78.388, 241.675], ["M9", 78.388, 243.275], ["M9", 78.388, 244.875], ["M9", 78.388, 246.475],
    ["M9", 139.504, 33.675], ["M9", 139.504, 35.275], ["M9", 139.504, 36.875], ["M9", 139.504, 38.475], ["M9", 139.504, 40.075], ["M9", 139.504, 41.675], ["M9", 139.504, 43.275], ["M9", 139.504, 44.875], ["M9", 139.504, 46.475], ["M9", 133.948, 33.675], ["M9", 133.948, 35.275], ["M9", 133.948, 36.875], ["M9", 133.948, 38.475], ["M9", 133.948, 40.075], ["M9", 133.948, 41.675], ["M9", 133.948, 43.275], ["M9", 133.948, 44.875], ["M9", 133.948, 46.475], ["M9", 128.392, 33.675], ["M9", 128.392, 35.275], ["M9", 128.392, 36.875], ["M9", 128.392, 38.475], ["M9", 128.392, 40.075], ["M9", 128.392, 41.675], ["M9", 128.392, 43.275], ["M9", 128.392, 44.875], ["M9", 128.392, 46.475],
    ["M9", 139.504, 83.675], ["M9", 139.504, 85.275], ["M9", 139.504, 86.875], ["M9", 139.504, 88.475], ["M9", 139.504, 90.075], ["M9", 139.504, 91.675], ["M9", 139.504, 93.275], ["M9", 139.504, 94.875], ["M9", 139.504, 96.475], ["M9", 133.948, 83.675], ["M9", 133.948, 85.275], ["M9", 133.948, 86.875], ["M9", 133.948, 88.475], ["M9", 133.948, 90.075], ["M9", 133.948, 91.675], ["M9", 133.948, 93.275], ["M9", 133.948, 94.875], ["M9", 133.948, 96.475], ["M9", 128.392, 83.675], ["M9", 128.392, 85.275], ["M9", 128.392, 86.875], ["M9", 128.392, 88.475], ["M9", 128.392, 90.075], ["M9", 128.392, 91.675], ["M9", 128.392, 93.275], ["M9", 128.392, 94.875], ["M9", 128.392, 96.475],
    ["M9", 139.504, 133.675], ["M9", 139.504, 135.275], ["M9", 139.504, 136.875], ["M9", 139.504, 138.475], ["M9", 139.504, 140.075], ["M9", 139.504, 141.675], ["M9", 139.504, 143.275], ["M9", 139.504, 144.875], ["M9", 139.504, 146.475], ["M9", 133.948, 133.675], ["M9", 133.948, 135.275], ["M9", 133.948, 136.875], ["M9", 133.948, 138.475], ["M9", 133.948, 140.075], ["M9", 133.948, 141.675], ["M9", 133.948, 143.275], ["M9", 133.948, 144.875], ["M9", 133.948, 146.475], ["M9", 128.392, 133.675], ["M9", 128.392, 135.275], ["M9", 128.392, 136.875], ["M9", 128.392, 138.475], ["M9", 128.392, 140.075], ["M9", 128.392, 141.675], ["M9", 128.392, 143.275], ["M9", 128.392, 144.875], ["M9", 128.392, 146.475],
    ["M9", 139.504, 183.675], ["M9", 139.504, 185.275], ["M9", 139.504, 186.875], ["M9", 139.504, 188.475], ["M9", 139.504, 190.075], ["M9", 139.504, 191.675], ["M9", 139.504, 193.275], ["M9", 139.504, 194.875], ["M9", 139.504, 196.475], ["M9", 133.948, 183.675], ["M9", 133.948, 185.275], ["M9", 133.948, 186.875], ["M9", 133.948, 188.475], ["M9", 133.948, 190.075], ["M9", 133.948, 191.675], ["M9", 133.948, 193.275], ["M9", 133.948, 194.875], ["M9", 133.948, 196.475], ["M9", 128.392, 183.675], ["M9", 128.392, 185.275], ["M9", 128.392, 186.875], ["M9", 128.392, 188.475], ["M9", 128.392, 190.075], ["M9", 128.392, 191.675], ["M9", 128.392, 193.275], ["M9", 128.392, 194.875], ["M9", 128.392, 196.475],
    ["M9", 139.504, 233.675], ["M9", 139.504, 235.275], ["M9", 139.504, 236.875], ["M9", 139.504, 238.475], ["M9", 139.504, 240.075], ["M9", 139.504, 241.675], ["M9", 139.504, 243.275], ["M9", 139.504, 244.875], ["M9", 139.504, 246.475], ["M9", 133.948, 233.675], ["M9", 133.948, 235.275], ["M9", 133.948, 236.875], ["M9", 133.948, 238.475], ["M9", 133.948, 240.075], ["M9", 133.948, 241.675], ["M9", 133.948, 243.275], ["M9", 133.948, 244.875], ["M9", 133.948, 246.475], ["M9", 128.392, 233.675], ["M9", 128.392, 235.275], ["M9", 128.392, 236.875], ["M9", 128.392, 238.475], ["M9", 128.392, 240.075], ["M9", 128.392, 241.675], ["M9", 128.392, 243.275], ["M9", 128.392, 244.875], ["M9", 128.392, 246.475],
    ["M9", 189.508, 33.675], ["M9", 189.508, 35.275], ["M9", 189.508, 36.875], ["M9", 189.508, 38.475], ["M9", 189.508, 40.075], ["M9", 189.508, 41.675], ["M9", 189.508, 43.275], ["M9", 189.508, 44.875], ["M9", 189.508, 46.475], ["M9", 183.952, 33.675], ["M9", 183.952, 35.275], ["M9", 183.952, 36.875], ["M9", 183.952, 38.475], ["M9", 183.952, 40.075], ["M9", 183.952, 41.675], ["M9", 183.952, 43.275], ["M9", 183.952, 44.875], ["M9", 183.952, 46.475], ["M9", 178.396, 33.675], ["M9", 178.396, 35.275], ["M9", 178.396, 36.875], ["M9", 178.396, 38.475], ["M9", 178.396, 40.075], ["M9", 178.396, 41.675], ["M9", 178.396, 43.275], ["M9", 178.396, 44.875], ["M9", 178.396, 46.475],
    ["M9", 189.508, 83.675], ["M9", 189.508, 85.275], ["M9", 189.508, 86.875], ["M9", 189.508, 88.475], ["M9", 189.508, 90.075], ["M9", 189.508, 91.675], ["M9", 189.508, 93.275], ["M9", 189.508, 94.875], ["M9", 189.508, 96.475], ["M9", 183.952, 83.675], ["M9", 183.952, 85.275], ["M9", 183.952, 86.875], ["M9", 183.952, 88.475], ["M9", 183.952, 90.075], ["M9", 183.952, 91.675], ["M9", 183.952, 93.275], ["M9", 183.952, 94.875], ["M9", 183.952, 96.475], ["M9", 178.396, 83.675], ["M9", 178.396, 85.275], ["M9", 178.396, 86.875], ["M9", 178.396, 88.475], ["M9", 178.396, 90.075], ["M9", 178.396, 91.675], ["M9", 178.396, 93.275], ["M9", 178.396, 94.875], ["M9", 178.396, 96.475],
    ["M9", 189.508, 133.675], ["M9", 189.508, 135.275], ["M9", 189.508, 136.875], ["M9", 189.508, 138.475], ["M9", 189.508, 140.075], ["M9", 189.508, 141.675], ["M9", 189.508, 143.275], ["M9", 189.508, 144.875], ["M9", 189.508, 146.475], ["M9", 183.952, 133.675], ["M9", 183.952, 135.275], ["M9", 183.952, 136.875], ["M9", 183.952, 138.475], ["M9", 183.952, 140.075], ["M9", 183.952, 141.675], ["M9", 183.952, 143.275], ["M9", 183.952, 144.875], ["M9", 183.952, 146.475], ["M9", 178.396, 133.675], ["M9", 178.396, 135.275], ["M9", 178.396, 136.875], ["M9", 178.396, 138.475], ["M9", 178.396, 140.075], ["M9", 178.396, 141.675], ["M9", 178.396, 143.275], ["M9", 178.396, 144.875], ["M9", 178.396, 146.475],
    ["M9", 189.508, 183.675], ["M9", 189.508, 185.275], ["M9", 189.508, 186.875], ["M9", 189.508, 188.475], ["M9", 189.508, 190.075], ["M9", 189.508, 191.675], ["M9", 189.508, 193.275], ["M9", 189.508, 194.875], ["M9", 189.508, 196.475], ["M9", 183.952, 183.675], ["M9", 183.952, 185.275], ["M9", 183.952, 186.875], ["M9", 183.952, 188.475], ["M9", 183.952, 190.075], ["M9", 183.952, 191.675], ["M9", 183.952, 193.275], ["M9", 183.952, 194.875], ["M9", 183.952, 196.475], ["M9", 178.396, 183.675], ["M9", 178.396, 185.275], ["M9", 178.396, 186.875], ["M9", 178.396, 188.475], ["M9", 178.396, 190.075], ["M9", 178.396, 191.675], ["M9", 178.396, 193.275], ["M9", 178.396, 194.875], ["M9", 178.396, 196.475],
    ["M9", 189.508, 233.675], ["M9", 189.508, 235.275], ["M9", 189.508, 236.875], ["M9", 189.508, 238.475], ["M9", 189.508, 240.075], ["M9", 189.508, 241.675], ["M9", 189.508, 243.275], ["M9", 189.508, 244.875], ["M9", 189.508, 246.475], ["M9", 183.952, 233.675], ["M9", 183.952, 235.275], ["M9", 183.952, 236.875], ["M9", 183.952, 238.475], ["M9", 183.952, 240.075], ["M9", 183.952, 241.675], ["M9", 183.952, 243.275], ["M9", 183.952, 244.875], ["M9", 183.952, 246.475], ["M9", 178.396, 233.675], ["M9", 178.396, 235.275], ["M9", 178.396, 236.875], ["M9", 178.396, 238.475], ["M9", 178.396, 240.075], ["M9", 178.396, 241.675], ["M9", 178.396, 243.275], ["M9", 178.396, 244.875], ["M9", 178.396, 246.475],
]
