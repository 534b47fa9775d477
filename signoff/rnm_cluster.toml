include = "signoff/rnm_cluster.limits.toml"
design = "design.json"

[files]
synth = "build/rnm_cluster/synth/1_synth.v"
odb = "build/rnm_cluster/final/6_final.odb"
gds = "build/rnm_cluster/final/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# Bumps stand on a 40 um grid from (20, 20) um, VDD where the sum of their indices is even. Each pad, 16 um square,
# feeds the M9 straps of its net beneath it. The two source lines are generated from the grid by
# flow/cluster/bumps.tcl (make cluster-bumps). Power counts the issue cycles of one power-virus step, between the
# FIGURE lines that the bench prints, as at the lane.
[power]
from_ns = "power_from_ns"
to_ns = "power_to_ns"
sources.VDD = [["M9", 16.000, 12.000], ["M9", 16.000, 14.000], ["M9", 16.000, 16.000], ["M9", 16.000, 18.000], ["M9", 16.000, 20.000], ["M9", 16.000, 22.000], ["M9", 16.000, 24.000], ["M9", 16.000, 26.000], ["M9", 16.000, 28.000], ["M9", 16.000, 92.000], ["M9", 16.000, 94.000], ["M9", 16.000, 96.000], ["M9", 16.000, 98.000], ["M9", 16.000, 100.000], ["M9", 16.000, 102.000], ["M9", 16.000, 104.000], ["M9", 16.000, 106.000], ["M9", 16.000, 108.000], ["M9", 16.000, 172.000], ["M9", 16.000, 174.000], ["M9", 16.000, 176.000], ["M9", 16.000, 178.000], ["M9", 16.000, 180.000], ["M9", 16.000, 182.000], ["M9", 16.000, 184.000], ["M9", 16.000, 186.000], ["M9", 16.000, 188.000], ["M9", 56.000, 52.000], ["M9", 56.000, 54.000], ["M9", 56.000, 56.000], ["M9", 56.000, 58.000], ["M9", 56.000, 60.000], ["M9", 56.000, 62.000], ["M9", 56.000, 64.000], ["M9", 56.000, 66.000], ["M9", 56.000, 68.000], ["M9", 56.000, 132.000], ["M9", 56.000, 134.000], ["M9", 56.000, 136.000], ["M9", 56.000, 138.000], ["M9", 56.000, 140.000], ["M9", 56.000, 142.000], ["M9", 56.000, 144.000], ["M9", 56.000, 146.000], ["M9", 56.000, 148.000], ["M9", 56.000, 212.000], ["M9", 56.000, 214.000], ["M9", 56.000, 216.000], ["M9", 56.000, 218.000], ["M9", 56.000, 220.000], ["M9", 56.000, 222.000], ["M9", 56.000, 224.000], ["M9", 56.000, 226.000], ["M9", 56.000, 228.000], ["M9", 96.000, 12.000], ["M9", 96.000, 14.000], ["M9", 96.000, 16.000], ["M9", 96.000, 18.000], ["M9", 96.000, 20.000], ["M9", 96.000, 22.000], ["M9", 96.000, 24.000], ["M9", 96.000, 26.000], ["M9", 96.000, 28.000], ["M9", 96.000, 92.000], ["M9", 96.000, 94.000], ["M9", 96.000, 96.000], ["M9", 96.000, 98.000], ["M9", 96.000, 100.000], ["M9", 96.000, 102.000], ["M9", 96.000, 104.000], ["M9", 96.000, 106.000], ["M9", 96.000, 108.000], ["M9", 96.000, 172.000], ["M9", 96.000, 174.000], ["M9", 96.000, 176.000], ["M9", 96.000, 178.000], ["M9", 96.000, 180.000], ["M9", 96.000, 182.000], ["M9", 96.000, 184.000], ["M9", 96.000, 186.000], ["M9", 96.000, 188.000], ["M9", 136.000, 52.000], ["M9", 136.000, 54.000], ["M9", 136.000, 56.000], ["M9", 136.000, 58.000], ["M9", 136.000, 60.000], ["M9", 136.000, 62.000], ["M9", 136.000, 64.000], ["M9", 136.000, 66.000], ["M9", 136.000, 68.000], ["M9", 136.000, 132.000], ["M9", 136.000, 134.000], ["M9", 136.000, 136.000], ["M9", 136.000, 138.000], ["M9", 136.000, 140.000], ["M9", 136.000, 142.000], ["M9", 136.000, 144.000], ["M9", 136.000, 146.000], ["M9", 136.000, 148.000], ["M9", 136.000, 212.000], ["M9", 136.000, 214.000], ["M9", 136.000, 216.000], ["M9", 136.000, 218.000], ["M9", 136.000, 220.000], ["M9", 136.000, 222.000], ["M9", 136.000, 224.000], ["M9", 136.000, 226.000], ["M9", 136.000, 228.000], ["M9", 176.000, 12.000], ["M9", 176.000, 14.000], ["M9", 176.000, 16.000], ["M9", 176.000, 18.000], ["M9", 176.000, 20.000], ["M9", 176.000, 22.000], ["M9", 176.000, 24.000], ["M9", 176.000, 26.000], ["M9", 176.000, 28.000], ["M9", 176.000, 92.000], ["M9", 176.000, 94.000], ["M9", 176.000, 96.000], ["M9", 176.000, 98.000], ["M9", 176.000, 100.000], ["M9", 176.000, 102.000], ["M9", 176.000, 104.000], ["M9", 176.000, 106.000], ["M9", 176.000, 108.000], ["M9", 176.000, 172.000], ["M9", 176.000, 174.000], ["M9", 176.000, 176.000], ["M9", 176.000, 178.000], ["M9", 176.000, 180.000], ["M9", 176.000, 182.000], ["M9", 176.000, 184.000], ["M9", 176.000, 186.000], ["M9", 176.000, 188.000], ["M9", 216.000, 52.000], ["M9", 216.000, 54.000], ["M9", 216.000, 56.000], ["M9", 216.000, 58.000], ["M9", 216.000, 60.000], ["M9", 216.000, 62.000], ["M9", 216.000, 64.000], ["M9", 216.000, 66.000], ["M9", 216.000, 68.000], ["M9", 216.000, 132.000], ["M9", 216.000, 134.000], ["M9", 216.000, 136.000], ["M9", 216.000, 138.000], ["M9", 216.000, 140.000], ["M9", 216.000, 142.000], ["M9", 216.000, 144.000], ["M9", 216.000, 146.000], ["M9", 216.000, 148.000], ["M9", 216.000, 212.000], ["M9", 216.000, 214.000], ["M9", 216.000, 216.000], ["M9", 216.000, 218.000], ["M9", 216.000, 220.000], ["M9", 216.000, 222.000], ["M9", 216.000, 224.000], ["M9", 216.000, 226.000], ["M9", 216.000, 228.000], ["M9", 256.000, 12.000], ["M9", 256.000, 14.000], ["M9", 256.000, 16.000], ["M9", 256.000, 18.000], ["M9", 256.000, 20.000], ["M9", 256.000, 22.000], ["M9", 256.000, 24.000], ["M9", 256.000, 26.000], ["M9", 256.000, 28.000], ["M9", 256.000, 92.000], ["M9", 256.000, 94.000], ["M9", 256.000, 96.000], ["M9", 256.000, 98.000], ["M9", 256.000, 100.000], ["M9", 256.000, 102.000], ["M9", 256.000, 104.000], ["M9", 256.000, 106.000], ["M9", 256.000, 108.000], ["M9", 256.000, 172.000], ["M9", 256.000, 174.000], ["M9", 256.000, 176.000], ["M9", 256.000, 178.000], ["M9", 256.000, 180.000], ["M9", 256.000, 182.000], ["M9", 256.000, 184.000], ["M9", 256.000, 186.000], ["M9", 256.000, 188.000], ["M9", 296.000, 52.000], ["M9", 296.000, 54.000], ["M9", 296.000, 56.000], ["M9", 296.000, 58.000], ["M9", 296.000, 60.000], ["M9", 296.000, 62.000], ["M9", 296.000, 64.000], ["M9", 296.000, 66.000], ["M9", 296.000, 68.000], ["M9", 296.000, 132.000], ["M9", 296.000, 134.000], ["M9", 296.000, 136.000], ["M9", 296.000, 138.000], ["M9", 296.000, 140.000], ["M9", 296.000, 142.000], ["M9", 296.000, 144.000], ["M9", 296.000, 146.000], ["M9", 296.000, 148.000], ["M9", 296.000, 212.000], ["M9", 296.000, 214.000], ["M9", 296.000, 216.000], ["M9", 296.000, 218.000], ["M9", 296.000, 220.000], ["M9", 296.000, 222.000], ["M9", 296.000, 224.000], ["M9", 296.000, 226.000], ["M9", 296.000, 228.000], ["M9", 336.000, 12.000], ["M9", 336.000, 14.000], ["M9", 336.000, 16.000], ["M9", 336.000, 18.000], ["M9", 336.000, 20.000], ["M9", 336.000, 22.000], ["M9", 336.000, 24.000], ["M9", 336.000, 26.000], ["M9", 336.000, 28.000], ["M9", 336.000, 92.000], ["M9", 336.000, 94.000], ["M9", 336.000, 96.000], ["M9", 336.000, 98.000], ["M9", 336.000, 100.000], ["M9", 336.000, 102.000], ["M9", 336.000, 104.000], ["M9", 336.000, 106.000], ["M9", 336.000, 108.000], ["M9", 336.000, 172.000], ["M9", 336.000, 174.000], ["M9", 336.000, 176.000], ["M9", 336.000, 178.000], ["M9", 336.000, 180.000], ["M9", 336.000, 182.000], ["M9", 336.000, 184.000], ["M9", 336.000, 186.000], ["M9", 336.000, 188.000], ["M9", 376.000, 52.000], ["M9", 376.000, 54.000], ["M9", 376.000, 56.000], ["M9", 376.000, 58.000], ["M9", 376.000, 60.000], ["M9", 376.000, 62.000], ["M9", 376.000, 64.000], ["M9", 376.000, 66.000], ["M9", 376.000, 68.000], ["M9", 376.000, 132.000], ["M9", 376.000, 134.000], ["M9", 376.000, 136.000], ["M9", 376.000, 138.000], ["M9", 376.000, 140.000], ["M9", 376.000, 142.000], ["M9", 376.000, 144.000], ["M9", 376.000, 146.000], ["M9", 376.000, 148.000], ["M9", 376.000, 212.000], ["M9", 376.000, 214.000], ["M9", 376.000, 216.000], ["M9", 376.000, 218.000], ["M9", 376.000, 220.000], ["M9", 376.000, 222.000], ["M9", 376.000, 224.000], ["M9", 376.000, 226.000], ["M9", 376.000, 228.000], ["M9", 416.000, 12.000], ["M9", 416.000, 14.000], ["M9", 416.000, 16.000], ["M9", 416.000, 18.000], ["M9", 416.000, 20.000], ["M9", 416.000, 22.000], ["M9", 416.000, 24.000], ["M9", 416.000, 26.000], ["M9", 416.000, 28.000], ["M9", 416.000, 92.000], ["M9", 416.000, 94.000], ["M9", 416.000, 96.000], ["M9", 416.000, 98.000], ["M9", 416.000, 100.000], ["M9", 416.000, 102.000], ["M9", 416.000, 104.000], ["M9", 416.000, 106.000], ["M9", 416.000, 108.000], ["M9", 416.000, 172.000], ["M9", 416.000, 174.000], ["M9", 416.000, 176.000], ["M9", 416.000, 178.000], ["M9", 416.000, 180.000], ["M9", 416.000, 182.000], ["M9", 416.000, 184.000], ["M9", 416.000, 186.000], ["M9", 416.000, 188.000], ["M9", 456.000, 52.000], ["M9", 456.000, 54.000], ["M9", 456.000, 56.000], ["M9", 456.000, 58.000], ["M9", 456.000, 60.000], ["M9", 456.000, 62.000], ["M9", 456.000, 64.000], ["M9", 456.000, 66.000], ["M9", 456.000, 68.000], ["M9", 456.000, 132.000], ["M9", 456.000, 134.000], ["M9", 456.000, 136.000], ["M9", 456.000, 138.000], ["M9", 456.000, 140.000], ["M9", 456.000, 142.000], ["M9", 456.000, 144.000], ["M9", 456.000, 146.000], ["M9", 456.000, 148.000], ["M9", 456.000, 212.000], ["M9", 456.000, 214.000], ["M9", 456.000, 216.000], ["M9", 456.000, 218.000], ["M9", 456.000, 220.000], ["M9", 456.000, 222.000], ["M9", 456.000, 224.000], ["M9", 456.000, 226.000], ["M9", 456.000, 228.000]]
sources.VSS = [["M9", 24.000, 52.000], ["M9", 24.000, 54.000], ["M9", 24.000, 56.000], ["M9", 24.000, 58.000], ["M9", 24.000, 60.000], ["M9", 24.000, 62.000], ["M9", 24.000, 64.000], ["M9", 24.000, 66.000], ["M9", 24.000, 68.000], ["M9", 24.000, 132.000], ["M9", 24.000, 134.000], ["M9", 24.000, 136.000], ["M9", 24.000, 138.000], ["M9", 24.000, 140.000], ["M9", 24.000, 142.000], ["M9", 24.000, 144.000], ["M9", 24.000, 146.000], ["M9", 24.000, 148.000], ["M9", 24.000, 212.000], ["M9", 24.000, 214.000], ["M9", 24.000, 216.000], ["M9", 24.000, 218.000], ["M9", 24.000, 220.000], ["M9", 24.000, 222.000], ["M9", 24.000, 224.000], ["M9", 24.000, 226.000], ["M9", 24.000, 228.000], ["M9", 64.000, 12.000], ["M9", 64.000, 14.000], ["M9", 64.000, 16.000], ["M9", 64.000, 18.000], ["M9", 64.000, 20.000], ["M9", 64.000, 22.000], ["M9", 64.000, 24.000], ["M9", 64.000, 26.000], ["M9", 64.000, 28.000], ["M9", 64.000, 92.000], ["M9", 64.000, 94.000], ["M9", 64.000, 96.000], ["M9", 64.000, 98.000], ["M9", 64.000, 100.000], ["M9", 64.000, 102.000], ["M9", 64.000, 104.000], ["M9", 64.000, 106.000], ["M9", 64.000, 108.000], ["M9", 64.000, 172.000], ["M9", 64.000, 174.000], ["M9", 64.000, 176.000], ["M9", 64.000, 178.000], ["M9", 64.000, 180.000], ["M9", 64.000, 182.000], ["M9", 64.000, 184.000], ["M9", 64.000, 186.000], ["M9", 64.000, 188.000], ["M9", 104.000, 52.000], ["M9", 104.000, 54.000], ["M9", 104.000, 56.000], ["M9", 104.000, 58.000], ["M9", 104.000, 60.000], ["M9", 104.000, 62.000], ["M9", 104.000, 64.000], ["M9", 104.000, 66.000], ["M9", 104.000, 68.000], ["M9", 104.000, 132.000], ["M9", 104.000, 134.000], ["M9", 104.000, 136.000], ["M9", 104.000, 138.000], ["M9", 104.000, 140.000], ["M9", 104.000, 142.000], ["M9", 104.000, 144.000], ["M9", 104.000, 146.000], ["M9", 104.000, 148.000], ["M9", 104.000, 212.000], ["M9", 104.000, 214.000], ["M9", 104.000, 216.000], ["M9", 104.000, 218.000], ["M9", 104.000, 220.000], ["M9", 104.000, 222.000], ["M9", 104.000, 224.000], ["M9", 104.000, 226.000], ["M9", 104.000, 228.000], ["M9", 144.000, 12.000], ["M9", 144.000, 14.000], ["M9", 144.000, 16.000], ["M9", 144.000, 18.000], ["M9", 144.000, 20.000], ["M9", 144.000, 22.000], ["M9", 144.000, 24.000], ["M9", 144.000, 26.000], ["M9", 144.000, 28.000], ["M9", 144.000, 92.000], ["M9", 144.000, 94.000], ["M9", 144.000, 96.000], ["M9", 144.000, 98.000], ["M9", 144.000, 100.000], ["M9", 144.000, 102.000], ["M9", 144.000, 104.000], ["M9", 144.000, 106.000], ["M9", 144.000, 108.000], ["M9", 144.000, 172.000], ["M9", 144.000, 174.000], ["M9", 144.000, 176.000], ["M9", 144.000, 178.000], ["M9", 144.000, 180.000], ["M9", 144.000, 182.000], ["M9", 144.000, 184.000], ["M9", 144.000, 186.000], ["M9", 144.000, 188.000], ["M9", 184.000, 52.000], ["M9", 184.000, 54.000], ["M9", 184.000, 56.000], ["M9", 184.000, 58.000], ["M9", 184.000, 60.000], ["M9", 184.000, 62.000], ["M9", 184.000, 64.000], ["M9", 184.000, 66.000], ["M9", 184.000, 68.000], ["M9", 184.000, 132.000], ["M9", 184.000, 134.000], ["M9", 184.000, 136.000], ["M9", 184.000, 138.000], ["M9", 184.000, 140.000], ["M9", 184.000, 142.000], ["M9", 184.000, 144.000], ["M9", 184.000, 146.000], ["M9", 184.000, 148.000], ["M9", 184.000, 212.000], ["M9", 184.000, 214.000], ["M9", 184.000, 216.000], ["M9", 184.000, 218.000], ["M9", 184.000, 220.000], ["M9", 184.000, 222.000], ["M9", 184.000, 224.000], ["M9", 184.000, 226.000], ["M9", 184.000, 228.000], ["M9", 224.000, 12.000], ["M9", 224.000, 14.000], ["M9", 224.000, 16.000], ["M9", 224.000, 18.000], ["M9", 224.000, 20.000], ["M9", 224.000, 22.000], ["M9", 224.000, 24.000], ["M9", 224.000, 26.000], ["M9", 224.000, 28.000], ["M9", 224.000, 92.000], ["M9", 224.000, 94.000], ["M9", 224.000, 96.000], ["M9", 224.000, 98.000], ["M9", 224.000, 100.000], ["M9", 224.000, 102.000], ["M9", 224.000, 104.000], ["M9", 224.000, 106.000], ["M9", 224.000, 108.000], ["M9", 224.000, 172.000], ["M9", 224.000, 174.000], ["M9", 224.000, 176.000], ["M9", 224.000, 178.000], ["M9", 224.000, 180.000], ["M9", 224.000, 182.000], ["M9", 224.000, 184.000], ["M9", 224.000, 186.000], ["M9", 224.000, 188.000], ["M9", 264.000, 52.000], ["M9", 264.000, 54.000], ["M9", 264.000, 56.000], ["M9", 264.000, 58.000], ["M9", 264.000, 60.000], ["M9", 264.000, 62.000], ["M9", 264.000, 64.000], ["M9", 264.000, 66.000], ["M9", 264.000, 68.000], ["M9", 264.000, 132.000], ["M9", 264.000, 134.000], ["M9", 264.000, 136.000], ["M9", 264.000, 138.000], ["M9", 264.000, 140.000], ["M9", 264.000, 142.000], ["M9", 264.000, 144.000], ["M9", 264.000, 146.000], ["M9", 264.000, 148.000], ["M9", 264.000, 212.000], ["M9", 264.000, 214.000], ["M9", 264.000, 216.000], ["M9", 264.000, 218.000], ["M9", 264.000, 220.000], ["M9", 264.000, 222.000], ["M9", 264.000, 224.000], ["M9", 264.000, 226.000], ["M9", 264.000, 228.000], ["M9", 304.000, 12.000], ["M9", 304.000, 14.000], ["M9", 304.000, 16.000], ["M9", 304.000, 18.000], ["M9", 304.000, 20.000], ["M9", 304.000, 22.000], ["M9", 304.000, 24.000], ["M9", 304.000, 26.000], ["M9", 304.000, 28.000], ["M9", 304.000, 92.000], ["M9", 304.000, 94.000], ["M9", 304.000, 96.000], ["M9", 304.000, 98.000], ["M9", 304.000, 100.000], ["M9", 304.000, 102.000], ["M9", 304.000, 104.000], ["M9", 304.000, 106.000], ["M9", 304.000, 108.000], ["M9", 304.000, 172.000], ["M9", 304.000, 174.000], ["M9", 304.000, 176.000], ["M9", 304.000, 178.000], ["M9", 304.000, 180.000], ["M9", 304.000, 182.000], ["M9", 304.000, 184.000], ["M9", 304.000, 186.000], ["M9", 304.000, 188.000], ["M9", 344.000, 52.000], ["M9", 344.000, 54.000], ["M9", 344.000, 56.000], ["M9", 344.000, 58.000], ["M9", 344.000, 60.000], ["M9", 344.000, 62.000], ["M9", 344.000, 64.000], ["M9", 344.000, 66.000], ["M9", 344.000, 68.000], ["M9", 344.000, 132.000], ["M9", 344.000, 134.000], ["M9", 344.000, 136.000], ["M9", 344.000, 138.000], ["M9", 344.000, 140.000], ["M9", 344.000, 142.000], ["M9", 344.000, 144.000], ["M9", 344.000, 146.000], ["M9", 344.000, 148.000], ["M9", 344.000, 212.000], ["M9", 344.000, 214.000], ["M9", 344.000, 216.000], ["M9", 344.000, 218.000], ["M9", 344.000, 220.000], ["M9", 344.000, 222.000], ["M9", 344.000, 224.000], ["M9", 344.000, 226.000], ["M9", 344.000, 228.000], ["M9", 384.000, 12.000], ["M9", 384.000, 14.000], ["M9", 384.000, 16.000], ["M9", 384.000, 18.000], ["M9", 384.000, 20.000], ["M9", 384.000, 22.000], ["M9", 384.000, 24.000], ["M9", 384.000, 26.000], ["M9", 384.000, 28.000], ["M9", 384.000, 92.000], ["M9", 384.000, 94.000], ["M9", 384.000, 96.000], ["M9", 384.000, 98.000], ["M9", 384.000, 100.000], ["M9", 384.000, 102.000], ["M9", 384.000, 104.000], ["M9", 384.000, 106.000], ["M9", 384.000, 108.000], ["M9", 384.000, 172.000], ["M9", 384.000, 174.000], ["M9", 384.000, 176.000], ["M9", 384.000, 178.000], ["M9", 384.000, 180.000], ["M9", 384.000, 182.000], ["M9", 384.000, 184.000], ["M9", 384.000, 186.000], ["M9", 384.000, 188.000], ["M9", 424.000, 52.000], ["M9", 424.000, 54.000], ["M9", 424.000, 56.000], ["M9", 424.000, 58.000], ["M9", 424.000, 60.000], ["M9", 424.000, 62.000], ["M9", 424.000, 64.000], ["M9", 424.000, 66.000], ["M9", 424.000, 68.000], ["M9", 424.000, 132.000], ["M9", 424.000, 134.000], ["M9", 424.000, 136.000], ["M9", 424.000, 138.000], ["M9", 424.000, 140.000], ["M9", 424.000, 142.000], ["M9", 424.000, 144.000], ["M9", 424.000, 146.000], ["M9", 424.000, 148.000], ["M9", 424.000, 212.000], ["M9", 424.000, 214.000], ["M9", 424.000, 216.000], ["M9", 424.000, 218.000], ["M9", 424.000, 220.000], ["M9", 424.000, 222.000], ["M9", 424.000, 224.000], ["M9", 424.000, 226.000], ["M9", 424.000, 228.000], ["M9", 464.000, 12.000], ["M9", 464.000, 14.000], ["M9", 464.000, 16.000], ["M9", 464.000, 18.000], ["M9", 464.000, 20.000], ["M9", 464.000, 22.000], ["M9", 464.000, 24.000], ["M9", 464.000, 26.000], ["M9", 464.000, 28.000], ["M9", 464.000, 92.000], ["M9", 464.000, 94.000], ["M9", 464.000, 96.000], ["M9", 464.000, 98.000], ["M9", 464.000, 100.000], ["M9", 464.000, 102.000], ["M9", 464.000, 104.000], ["M9", 464.000, 106.000], ["M9", 464.000, 108.000], ["M9", 464.000, 172.000], ["M9", 464.000, 174.000], ["M9", 464.000, 176.000], ["M9", 464.000, 178.000], ["M9", 464.000, 180.000], ["M9", 464.000, 182.000], ["M9", 464.000, 184.000], ["M9", 464.000, 186.000], ["M9", 464.000, 188.000]]

[[mode]]
name = "func"
sdc = ["constraints/func/rnm_cluster.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift/rnm_cluster.sdc"]

# budgets of the ports that the specification leaves to the project
# Each reset is timed as an input of its own clock with its interface's budget. Scan ports keep the step
# handshake's budget in functional operation and have 3 ns of the tester's period in shift, where the functional
# ports keep their budgets.
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.38]

[[timing.port]]
name = "hresetn"
input_ns = [0.0, 0.9]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name = "scan_*"
modes = ["scan_shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "ahb_*"
modes = ["scan_shift"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

[[timing.port]]
name = "bool_*"
modes = ["scan_shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "step_*"
modes = ["scan_shift"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

# The lane is hardened on its own and placed eight times. Its views are written from the lane's database by
# flow/cluster/abstract.tcl, one corner a session.
[[macro]]
name = "rnm_lane"
lef = "build/rnm_cluster/lane/rnm_lane.lef"
lib = { slow = "build/rnm_cluster/lane/rnm_lane_slow.lib", typical = "build/rnm_cluster/lane/rnm_lane_typical.lib", fast = "build/rnm_cluster/lane/rnm_lane_fast.lib" }
gds = "build/rnm_lane/final.gds"

[[inserted]]
hold = { scan_en = 0, "rnm_lane/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches nine chains, with lockup latches ahead of each lane, whose scan inputs are tied low until then and unread while scan_en is low"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hburst[0]", "ahb_hburst[1]", "ahb_hburst[2]",
  "ahb_hprot[0]", "ahb_hprot[1]", "ahb_hprot[2]", "ahb_hprot[3]"]
reason = "the slave takes word transfers, treats sequential and non-sequential alike, serves bursts as single transfers and ignores protection"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches, open while clk is low, hold each chain's bit for half a cycle ahead of a lane's own tree"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request", "u_access.acknowledge"]
reason = "four-phase request and acknowledge of the AHB-Lite crossing, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["core_reset_n"]
modes = ["func"]
reason = "the hclk side learns that the core domain is in reset through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.request_address*", "u_ahb.request_write", "u_ahb.request_data*", "u_access.response_data*", "u_access.response_error"]
reason = "address, write flag and data are held in hclk registers while the request is raised, and the read data and error in clk registers while the acknowledge is raised, so each is taken only after the synchronized handshake"
