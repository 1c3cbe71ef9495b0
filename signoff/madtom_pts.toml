# madtom_pts, the top level with eight hardened slices
include = "signoff/madtom_pts.limits.toml"
design = "designs/madtom_pts.json"
patience = 3

[files]
synth = "build/top/synth/madtom_pts.v"
def = "build/top/final/madtom_pts.def"
gds = "build/top/final/madtom_pts.gds"

# Feed points at the bumps on M9: each rail on a 43.2 um pitch, VSS offset by half a pitch, every
# strap under a 16 um pad fed. Written by flow/top/bumps.tcl (make -f flow/top.mk top-bumps).
[power]
sources.VDD = [["M9", 15.184, 8.800], ["M9", 15.184, 12.800], ["M9", 15.184, 16.800], ["M9", 6.544, 8.800], ["M9", 6.544, 12.800], ["M9", 6.544, 16.800], ["M9", 15.184, 48.000], ["M9", 15.184, 52.000], ["M9", 15.184, 56.000], ["M9", 15.184, 60.000], ["M9", 6.544, 48.000], ["M9", 6.544, 52.000], ["M9", 6.544, 56.000], ["M9", 6.544, 60.000], ["M9", 15.184, 91.200], ["M9", 15.184, 95.200], ["M9", 15.184, 99.200], ["M9", 15.184, 103.200], ["M9", 6.544, 91.200], ["M9", 6.544, 95.200], ["M9", 6.544, 99.200], ["M9", 6.544, 103.200], ["M9", 15.184, 134.400], ["M9", 15.184, 138.400], ["M9", 15.184, 142.400], ["M9", 15.184, 146.400], ["M9", 6.544, 134.400], ["M9", 6.544, 138.400], ["M9", 6.544, 142.400], ["M9", 6.544, 146.400], ["M9", 15.184, 177.600], ["M9", 15.184, 181.600], ["M9", 15.184, 185.600], ["M9", 15.184, 189.600], ["M9", 6.544, 177.600], ["M9", 6.544, 181.600], ["M9", 6.544, 185.600], ["M9", 6.544, 189.600], ["M9", 15.184, 220.800], ["M9", 15.184, 224.800], ["M9", 15.184, 228.800], ["M9", 15.184, 232.800], ["M9", 6.544, 220.800], ["M9", 6.544, 224.800], ["M9", 6.544, 228.800], ["M9", 6.544, 232.800], ["M9", 15.184, 264.000], ["M9", 15.184, 268.000], ["M9", 15.184, 272.000], ["M9", 15.184, 276.000], ["M9", 6.544, 264.000], ["M9", 6.544, 268.000], ["M9", 6.544, 272.000], ["M9", 6.544, 276.000], ["M9", 15.184, 307.200], ["M9", 15.184, 311.200], ["M9", 15.184, 315.200], ["M9", 15.184, 319.200], ["M9", 6.544, 307.200], ["M9", 6.544, 311.200], ["M9", 6.544, 315.200], ["M9", 6.544, 319.200], ["M9", 15.184, 350.400], ["M9", 15.184, 354.400], ["M9", 15.184, 358.400], ["M9", 15.184, 362.400], ["M9", 6.544, 350.400], ["M9", 6.544, 354.400], ["M9", 6.544, 358.400], ["M9", 6.544, 362.400], ["M9", 15.184, 393.600], ["M9", 15.184, 397.600], ["M9", 15.184, 401.600], ["M9", 15.184, 405.600], ["M9", 6.544, 393.600], ["M9", 6.544, 397.600], ["M9", 6.544, 401.600], ["M9", 6.544, 405.600], ["M9", 15.184, 436.800], ["M9", 15.184, 440.800], ["M9", 15.184, 444.800], ["M9", 15.184, 448.800], ["M9", 6.544, 436.800], ["M9", 6.544, 440.800], ["M9", 6.544, 444.800], ["M9", 6.544, 448.800], ["M9", 15.184, 480.000], ["M9", 15.184, 484.000], ["M9", 15.184, 488.000], ["M9", 15.184, 492.000], ["M9", 6.544, 480.000], ["M9", 6.544, 484.000], ["M9", 6.544, 488.000], ["M9", 6.544, 492.000], ["M9", 15.184, 523.200], ["M9", 15.184, 527.200], ["M9", 15.184, 531.200], ["M9", 15.184, 535.200], ["M9", 6.544, 523.200], ["M9", 6.544, 527.200], ["M9", 6.544, 531.200], ["M9", 6.544, 535.200], ["M9", 15.184, 566.400], ["M9", 15.184, 570.400], ["M9", 15.184, 574.400], ["M9", 15.184, 578.400], ["M9", 6.544, 566.400], ["M9", 6.544, 570.400], ["M9", 6.544, 574.400], ["M9", 6.544, 578.400], ["M9", 15.184, 609.600], ["M9", 15.184, 613.600], ["M9", 15.184, 617.600], ["M9", 15.184, 621.600], ["M9", 6.544, 609.600], ["M9", 6.544, 613.600], ["M9", 6.544, 617.600], ["M9", 6.544, 621.600], ["M9", 15.184, 652.800], ["M9", 15.184, 656.800], ["M9", 15.184, 660.800], ["M9", 15.184, 664.800], ["M9", 6.544, 652.800], ["M9", 6.544, 656.800], ["M9", 6.544, 660.800], ["M9", 6.544, 664.800], ["M9", 15.184, 696.000], ["M9", 15.184, 700.000], ["M9", 15.184, 704.000], ["M9", 15.184, 708.000], ["M9", 6.544, 696.000], ["M9", 6.544, 700.000], ["M9", 6.544, 704.000], ["M9", 6.544, 708.000], ["M9", 15.184, 739.200], ["M9", 15.184, 743.200], ["M9", 15.184, 747.200], ["M9", 15.184, 751.200], ["M9", 6.544, 739.200], ["M9", 6.544, 743.200], ["M9", 6.544, 747.200], ["M9", 6.544, 751.200], ["M9", 58.384, 8.800], ["M9", 58.384, 12.800], ["M9", 58.384, 16.800], ["M9", 49.744, 8.800], ["M9", 49.744, 12.800], ["M9", 49.744, 16.800], ["M9", 58.384, 48.000], ["M9", 58.384, 52.000], ["M9", 58.384, 56.000], ["M9", 58.384, 60.000], ["M9", 49.744, 48.000], ["M9", 49.744, 52.000], ["M9", 49.744, 56.000], ["M9", 49.744, 60.000], ["M9", 58.384, 91.200], ["M9", 58.384, 95.200], ["M9", 58.384, 99.200], ["M9", 58.384, 103.200], ["M9", 49.744, 91.200], ["M9", 49.744, 95.200], ["M9", 49.744, 99.200], ["M9", 49.744, 103.200], ["M9", 58.384, 134.400], ["M9", 58.384, 138.400], ["M9", 58.384, 142.400], ["M9", 58.384, 146.400], ["M9", 49.744, 134.400], ["M9", 49.744, 138.400], ["M9", 49.744, 142.400], ["M9", 49.744, 146.400], ["M9", 58.384, 177.600], ["M9", 58.384, 181.600], ["M9", 58.384, 185.600], ["M9", 58.384, 189.600], ["M9", 49.744, 177.600], ["M9", 49.744, 181.600], ["M9", 49.744, 185.600], ["M9", 49.744, 189.600], ["M9", 58.384, 220.800], ["M9", 58.384, 224.800], ["M9", 58.384, 228.800], ["M9", 58.384, 232.800], ["M9", 49.744, 220.800], ["M9", 49.744, 224.800], ["M9", 49.744, 228.800], ["M9", 49.744, 232.800], ["M9", 58.384, 264.000], ["M9", 58.384, 268.000], ["M9", 58.384, 272.000], ["M9", 58.384, 276.000], ["M9", 49.744, 264.000], ["M9", 49.744, 268.000], ["M9", 49.744, 272.000], ["M9", 49.744, 276.000], ["M9", 58.384, 307.200], ["M9", 58.384, 311.200], ["M9", 58.384, 315.200], ["M9", 58.384, 319.200], ["M9", 49.744, 307.200], ["M9", 49.744, 311.200], ["M9", 49.744, 315.200], ["M9", 49.744, 319.200], ["M9", 58.384, 350.400], ["M9", 58.384, 354.400], ["M9", 58.384, 358.400], ["M9", 58.384, 362.400], ["M9", 49.744, 350.400], ["M9", 49.744, 354.400], ["M9", 49.744, 358.400], ["M9", 49.744, 362.400], ["M9", 58.384, 393.600], ["M9", 58.384, 397.600], ["M9", 58.384, 401.600], ["M9", 58.384, 405.600], ["M9", 49.744, 393.600], ["M9", 49.744, 397.600], ["M9", 49.744, 401.600], ["M9", 49.744, 405.600], ["M9", 58.384, 436.800], ["M9", 58.384, 440.800], ["M9", 58.384, 444.800], ["M9", 58.384, 448.800], ["M9", 49.744, 436.800], ["M9", 49.744, 440.800], ["M9", 49.744, 444.800], ["M9", 49.744, 448.800], ["M9", 58.384, 480.000], ["M9", 58.384, 484.000], ["M9", 58.384, 488.000], ["M9", 58.384, 492.000], ["M9", 49.744, 480.000], ["M9", 49.744, 484.000], ["M9", 49.744, 488.000], ["M9", 49.744, 492.000], ["M9", 58.384, 523.200], ["M9", 58.384, 527.200], ["M9", 58.384, 531.200], ["M9", 58.384, 535.200], ["M9", 49.744, 523.200], ["M9", 49.744, 527.200], ["M9", 49.744, 531.200], ["M9", 49.744, 535.200], ["M9", 58.384, 566.400], ["M9", 58.384, 570.400], ["M9", 58.384, 574.400], ["M9", 58.384, 578.400], ["M9", 49.744, 566.400], ["M9", 49.744, 570.400], ["M9", 49.744, 574.400], ["M9", 49.744, 578.400], ["M9", 58.384, 609.600], ["M9", 58.384, 613.600], ["M9", 58.384, 617.600], ["M9", 58.384, 621.600], ["M9", 49.744, 609.600], ["M9", 49.744, 613.600], ["M9", 49.744, 617.600], ["M9", 49.744, 621.600], ["M9", 58.384, 652.800], ["M9", 58.384, 656.800], ["M9", 58.384, 660.800], ["M9", 58.384, 664.800], ["M9", 49.744, 652.800], ["M9", 49.744, 656.800], ["M9", 49.744, 660.800], ["M9", 49.744, 664.800], ["M9", 58.384, 696.000], ["M9", 58.384, 700.000], ["M9", 58.384, 704.000], ["M9", 58.384, 708.000], ["M9", 49.744, 696.000], ["M9", 49.744, 700.000], ["M9", 49.744, 704.000], ["M9", 49.744, 708.000], ["M9", 58.384, 739.200], ["M9", 58.384, 743.200], ["M9", 58.384, 747.200], ["M9", 58.384, 751.200], ["M9", 49.744, 739.200], ["M9", 49.744, 743.200], ["M9", 49.744, 747.200], ["M9", 49.744, 751.200], ["M9", 101.584, 8.800], ["M9", 101.584, 12.800], ["M9", 101.584, 16.800], ["M9", 92.944, 8.800], ["M9", 92.944, 12.800], ["M9", 92.944, 16.800], ["M9", 101.584, 48.000], ["M9", 101.584, 52.000], ["M9", 101.584, 56.000], ["M9", 101.584, 60.000], ["M9", 92.944, 48.000], ["M9", 92.944, 52.000], ["M9", 92.944, 56.000], ["M9", 92.944, 60.000], ["M9", 101.584, 91.200], ["M9", 101.584, 95.200], ["M9", 101.584, 99.200], ["M9", 101.584, 103.200], ["M9", 92.944, 91.200], ["M9", 92.944, 95.200], ["M9", 92.944, 99.200], ["M9", 92.944, 103.200], ["M9", 101.584, 134.400], ["M9", 101.584, 138.400], ["M9", 101.584, 142.400], ["M9", 101.584, 146.400], ["M9", 92.944, 134.400], ["M9", 92.944, 138.400], ["M9", 92.944, 142.400], ["M9", 92.944, 146.400], ["M9", 101.584, 177.600], ["M9", 101.584, 181.600], ["M9", 101.584, 185.600], ["M9", 101.584, 189.600], ["M9", 92.944, 177.600], ["M9", 92.944, 181.600], ["M9", 92.944, 185.600], ["M9", 92.944, 189.600], ["M9", 101.584, 220.800], ["M9", 101.584, 224.800], ["M9", 101.584, 228.800], ["M9", 101.584, 232.800], ["M9", 92.944, 220.800], ["M9", 92.944, 224.800], ["M9", 92.944, 228.800], ["M9", 92.944, 232.800], ["M9", 101.584, 264.000], ["M9", 101.584, 268.000], ["M9", 101.584, 272.000], ["M9", 101.584, 276.000], ["M9", 92.944, 264.000], ["M9", 92.944, 268.000], ["M9", 92.944, 272.000], ["M9", 92.944, 276.000], ["M9", 101.584, 307.200], ["M9", 101.584, 311.200], ["M9", 101.584, 315.200], ["M9", 101.584, 319.200], ["M9", 92.944, 307.200], ["M9", 92.944, 311.200], ["M9", 92.944, 315.200], ["M9", 92.944, 319.200], ["M9", 101.584, 350.400], ["M9", 101.584, 354.400], ["M9", 101.584, 358.400], ["M9", 101.584, 362.400], ["M9", 92.944, 350.400], ["M9", 92.944, 354.400], ["M9", 92.944, 358.400], ["M9", 92.944, 362.400], ["M9", 101.584, 393.600], ["M9", 101.584, 397.600], ["M9", 101.584, 401.600], ["M9", 101.584, 405.600], ["M9", 92.944, 393.600], ["M9", 92.944, 397.600], ["M9", 92.944, 401.600], ["M9", 92.944, 405.600], ["M9", 101.584, 436.800], ["M9", 101.584, 440.800], ["M9", 101.584, 444.800], ["M9", 101.584, 448.800], ["M9", 92.944, 436.800], ["M9", 92.944, 440.800], ["M9", 92.944, 444.800], ["M9", 92.944, 448.800], ["M9", 101.584, 480.000], ["M9", 101.584, 484.000], ["M9", 101.584, 488.000], ["M9", 101.584, 492.000], ["M9", 92.944, 480.000], ["M9", 92.944, 484.000], ["M9", 92.944, 488.000], ["M9", 92.944, 492.000], ["M9", 101.584, 523.200], ["M9", 101.584, 527.200], ["M9", 101.584, 531.200], ["M9", 101.584, 535.200], ["M9", 92.944, 523.200], ["M9", 92.944, 527.200], ["M9", 92.944, 531.200], ["M9", 92.944, 535.200], ["M9", 101.584, 566.400], ["M9", 101.584, 570.400], ["M9", 101.584, 574.400], ["M9", 101.584, 578.400], ["M9", 92.944, 566.400], ["M9", 92.944, 570.400], ["M9", 92.944, 574.400], ["M9", 92.944, 578.400], ["M9", 101.584, 609.600], ["M9", 101.584, 613.600], ["M9", 101.584, 617.600], ["M9", 101.584, 621.600], ["M9", 92.944, 609.600], ["M9", 92.944, 613.600], ["M9", 92.944, 617.600], ["M9", 92.944, 621.600], ["M9", 101.584, 652.800], ["M9", 101.584, 656.800], ["M9", 101.584, 660.800], ["M9", 101.584, 664.800], ["M9", 92.944, 652.800], ["M9", 92.944, 656.800], ["M9", 92.944, 660.800], ["M9", 92.944, 664.800], ["M9", 101.584, 696.000], ["M9", 101.584, 700.000], ["M9", 101.584, 704.000], ["M9", 101.584, 708.000], ["M9", 92.944, 696.000], ["M9", 92.944, 700.000], ["M9", 92.944, 704.000], ["M9", 92.944, 708.000], ["M9", 101.584, 739.200], ["M9", 101.584, 743.200], ["M9", 101.584, 747.200], ["M9", 101.584, 751.200], ["M9", 92.944, 739.200], ["M9", 92.944, 743.200], ["M9", 92.944, 747.200], ["M9", 92.944, 751.200], ["M9", 144.784, 8.800], ["M9", 144.784, 12.800], ["M9", 144.784, 16.800], ["M9", 136.144, 8.800], ["M9", 136.144, 12.800], ["M9", 136.144, 16.800], ["M9", 144.784, 48.000], ["M9", 144.784, 52.000], ["M9", 144.784, 56.000], ["M9", 144.784, 60.000], ["M9", 136.144, 48.000], ["M9", 136.144, 52.000], ["M9", 136.144, 56.000], ["M9", 136.144, 60.000], ["M9", 144.784, 91.200], ["M9", 144.784, 95.200], ["M9", 144.784, 99.200], ["M9", 144.784, 103.200], ["M9", 136.144, 91.200], ["M9", 136.144, 95.200], ["M9", 136.144, 99.200], ["M9", 136.144, 103.200], ["M9", 144.784, 134.400], ["M9", 144.784, 138.400], ["M9", 144.784, 142.400], ["M9", 144.784, 146.400], ["M9", 136.144, 134.400], ["M9", 136.144, 138.400], ["M9", 136.144, 142.400], ["M9", 136.144, 146.400], ["M9", 144.784, 177.600], ["M9", 136.144, 177.600], ["M9", 187.984, 8.800], ["M9", 187.984, 12.800], ["M9", 187.984, 16.800], ["M9", 179.344, 8.800], ["M9", 179.344, 12.800], ["M9", 179.344, 16.800], ["M9", 187.984, 48.000], ["M9", 187.984, 52.000], ["M9", 187.984, 56.000], ["M9", 187.984, 60.000], ["M9", 179.344, 48.000], ["M9", 179.344, 52.000], ["M9", 179.344, 56.000], ["M9", 179.344, 60.000], ["M9", 187.984, 91.200], ["M9", 187.984, 95.200], ["M9", 187.984, 99.200], ["M9", 187.984, 103.200], ["M9", 179.344, 91.200], ["M9", 179.344, 95.200], ["M9", 179.344, 99.200], ["M9", 179.344, 103.200], ["M9", 187.984, 134.400], ["M9", 187.984, 138.400], ["M9", 187.984, 142.400], ["M9", 187.984, 146.400], ["M9", 179.344, 134.400], ["M9", 179.344, 138.400], ["M9", 179.344, 142.400], ["M9", 179.344, 146.400], ["M9", 187.984, 177.600], ["M9", 179.344, 177.600], ["M9", 231.184, 8.800], ["M9", 231.184, 12.800], ["M9", 231.184, 16.800], ["M9", 222.544, 8.800], ["M9", 222.544, 12.800], ["M9", 222.544, 16.800], ["M9", 231.184, 48.000], ["M9", 231.184, 52.000], ["M9", 231.184, 56.000], ["M9", 231.184, 60.000], ["M9", 222.544, 48.000], ["M9", 222.544, 52.000], ["M9", 222.544, 56.000], ["M9", 222.544, 60.000], ["M9", 231.184, 91.200], ["M9", 231.184, 95.200], ["M9", 231.184, 99.200], ["M9", 231.184, 103.200], ["M9", 222.544, 91.200], ["M9", 222.544, 95.200], ["M9", 222.544, 99.200], ["M9", 222.544, 103.200], ["M9", 231.184, 134.400], ["M9", 231.184, 138.400], ["M9", 231.184, 142.400], ["M9", 231.184, 146.400], ["M9", 222.544, 134.400], ["M9", 222.544, 138.400], ["M9", 222.544, 142.400], ["M9", 222.544, 146.400], ["M9", 231.184, 177.600], ["M9", 222.544, 177.600], ["M9", 274.384, 8.800], ["M9", 274.384, 12.800], ["M9", 274.384, 16.800], ["M9", 265.744, 8.800], ["M9", 265.744, 12.800], ["M9", 265.744, 16.800], ["M9", 274.384, 48.000], ["M9", 274.384, 52.000], ["M9", 274.384, 56.000], ["M9", 274.384, 60.000], ["M9", 265.744, 48.000], ["M9", 265.744, 52.000], ["M9", 265.744, 56.000], ["M9", 265.744, 60.000], ["M9", 274.384, 91.200], ["M9", 274.384, 95.200], ["M9", 274.384, 99.200], ["M9", 274.384, 103.200], ["M9", 265.744, 91.200], ["M9", 265.744, 95.200], ["M9", 265.744, 99.200], ["M9", 265.744, 103.200], ["M9", 274.384, 134.400], ["M9", 274.384, 138.400], ["M9", 274.384, 142.400], ["M9", 274.384, 146.400], ["M9", 265.744, 134.400], ["M9", 265.744, 138.400], ["M9", 265.744, 142.400], ["M9", 265.744, 146.400], ["M9", 274.384, 177.600], ["M9", 265.744, 177.600], ["M9", 317.584, 8.800], ["M9", 317.584, 12.800], ["M9", 317.584, 16.800], ["M9", 308.944, 8.800], ["M9", 308.944, 12.800], ["M9", 308.944, 16.800], ["M9", 317.584, 48.000], ["M9", 317.584, 52.000], ["M9", 317.584, 56.000], ["M9", 317.584, 60.000], ["M9", 308.944, 48.000], ["M9", 308.944, 52.000], ["M9", 308.944, 56.000], ["M9", 308.944, 60.000], ["M9", 317.584, 91.200], ["M9", 317.584, 95.200], ["M9", 317.584, 99.200], ["M9", 317.584, 103.200], ["M9", 308.944, 91.200], ["M9", 308.944, 95.200], ["M9", 308.944, 99.200], ["M9", 308.944, 103.200], ["M9", 317.584, 134.400], ["M9", 317.584, 138.400], ["M9", 317.584, 142.400], ["M9", 317.584, 146.400], ["M9", 308.944, 134.400], ["M9", 308.944, 138.400], ["M9", 308.944, 142.400], ["M9", 308.944, 146.400], ["M9", 317.584, 177.600], ["M9", 308.944, 177.600], ["M9", 360.784, 8.800], ["M9", 360.784, 12.800], ["M9", 360.784, 16.800], ["M9", 352.144, 8.800], ["M9", 352.144, 12.800], ["M9", 352.144, 16.800], ["M9", 360.784, 48.000], ["M9", 360.784, 52.000], ["M9", 360.784, 56.000], ["M9", 360.784, 60.000], ["M9", 352.144, 48.000], ["M9", 352.144, 52.000], ["M9", 352.144, 56.000], ["M9", 352.144, 60.000], ["M9", 360.784, 91.200], ["M9", 360.784, 95.200], ["M9", 360.784, 99.200], ["M9", 360.784, 103.200], ["M9", 352.144, 91.200], ["M9", 352.144, 95.200], ["M9", 352.144, 99.200], ["M9", 352.144, 103.200], ["M9", 360.784, 134.400], ["M9", 360.784, 138.400], ["M9", 360.784, 142.400], ["M9", 360.784, 146.400], ["M9", 352.144, 134.400], ["M9", 352.144, 138.400], ["M9", 352.144, 142.400], ["M9", 352.144, 146.400], ["M9", 360.784, 177.600], ["M9", 352.144, 177.600], ["M9", 403.984, 8.800], ["M9", 403.984, 12.800], ["M9", 403.984, 16.800], ["M9", 395.344, 8.800], ["M9", 395.344, 12.800], ["M9", 395.344, 16.800], ["M9", 403.984, 48.000], ["M9", 403.984, 52.000], ["M9", 403.984, 56.000], ["M9", 403.984, 60.000], ["M9", 395.344, 48.000], ["M9", 395.344, 52.000], ["M9", 395.344, 56.000], ["M9", 395.344, 60.000], ["M9", 403.984, 91.200], ["M9", 403.984, 95.200], ["M9", 403.984, 99.200], ["M9", 403.984, 103.200], ["M9", 395.344, 91.200], ["M9", 395.344, 95.200], ["M9", 395.344, 99.200], ["M9", 395.344, 103.200], ["M9", 403.984, 134.400], ["M9", 403.984, 138.400], ["M9", 403.984, 142.400], ["M9", 403.984, 146.400], ["M9", 395.344, 134.400], ["M9", 395.344, 138.400], ["M9", 395.344, 142.400], ["M9", 395.344, 146.400], ["M9", 403.984, 177.600], ["M9", 395.344, 177.600], ["M9", 447.184, 8.800], ["M9", 447.184, 12.800], ["M9", 447.184, 16.800], ["M9", 438.544, 8.800], ["M9", 438.544, 12.800], ["M9", 438.544, 16.800], ["M9", 447.184, 48.000], ["M9", 447.184, 52.000], ["M9", 447.184, 56.000], ["M9", 447.184, 60.000], ["M9", 438.544, 48.000], ["M9", 438.544, 52.000], ["M9", 438.544, 56.000], ["M9", 438.544, 60.000], ["M9", 447.184, 91.200], ["M9", 447.184, 95.200], ["M9", 447.184, 99.200], ["M9", 447.184, 103.200], ["M9", 438.544, 91.200], ["M9", 438.544, 95.200], ["M9", 438.544, 99.200], ["M9", 438.544, 103.200], ["M9", 447.184, 134.400], ["M9", 447.184, 138.400], ["M9", 447.184, 142.400], ["M9", 447.184, 146.400], ["M9", 438.544, 134.400], ["M9", 438.544, 138.400], ["M9", 438.544, 142.400], ["M9", 438.544, 146.400], ["M9", 447.184, 177.600], ["M9", 438.544, 177.600], ["M9", 490.384, 8.800], ["M9", 490.384, 12.800], ["M9", 490.384, 16.800], ["M9", 481.744, 8.800], ["M9", 481.744, 12.800], ["M9", 481.744, 16.800], ["M9", 490.384, 48.000], ["M9", 490.384, 52.000], ["M9", 490.384, 56.000], ["M9", 490.384, 60.000], ["M9", 481.744, 48.000], ["M9", 481.744, 52.000], ["M9", 481.744, 56.000], ["M9", 481.744, 60.000], ["M9", 490.384, 91.200], ["M9", 490.384, 95.200], ["M9", 490.384, 99.200], ["M9", 490.384, 103.200], ["M9", 481.744, 91.200], ["M9", 481.744, 95.200], ["M9", 481.744, 99.200], ["M9", 481.744, 103.200], ["M9", 490.384, 134.400], ["M9", 490.384, 138.400], ["M9", 490.384, 142.400], ["M9", 490.384, 146.400], ["M9", 481.744, 134.400], ["M9", 481.744, 138.400], ["M9", 481.744, 142.400], ["M9", 481.744, 146.400], ["M9", 490.384, 177.600], ["M9", 481.744, 177.600], ["M9", 533.584, 8.800], ["M9", 533.584, 12.800], ["M9", 533.584, 16.800], ["M9", 524.944, 8.800], ["M9", 524.944, 12.800], ["M9", 524.944, 16.800], ["M9", 533.584, 48.000], ["M9", 533.584, 52.000], ["M9", 533.584, 56.000], ["M9", 533.584, 60.000], ["M9", 524.944, 48.000], ["M9", 524.944, 52.000], ["M9", 524.944, 56.000], ["M9", 524.944, 60.000], ["M9", 533.584, 91.200], ["M9", 533.584, 95.200], ["M9", 533.584, 99.200], ["M9", 533.584, 103.200], ["M9", 524.944, 91.200], ["M9", 524.944, 95.200], ["M9", 524.944, 99.200], ["M9", 524.944, 103.200], ["M9", 533.584, 134.400], ["M9", 533.584, 138.400], ["M9", 533.584, 142.400], ["M9", 533.584, 146.400], ["M9", 524.944, 134.400], ["M9", 524.944, 138.400], ["M9", 524.944, 142.400], ["M9", 524.944, 146.400], ["M9", 533.584, 177.600], ["M9", 524.944, 177.600]]
sources.VSS = [["M9", 36.784, 26.400], ["M9", 36.784, 30.400], ["M9", 36.784, 34.400], ["M9", 36.784, 38.400], ["M9", 28.144, 26.400], ["M9", 28.144, 30.400], ["M9", 28.144, 34.400], ["M9", 28.144, 38.400], ["M9", 36.784, 69.600], ["M9", 36.784, 73.600], ["M9", 36.784, 77.600], ["M9", 36.784, 81.600], ["M9", 28.144, 69.600], ["M9", 28.144, 73.600], ["M9", 28.144, 77.600], ["M9", 28.144, 81.600], ["M9", 36.784, 112.800], ["M9", 36.784, 116.800], ["M9", 36.784, 120.800], ["M9", 36.784, 124.800], ["M9", 28.144, 112.800], ["M9", 28.144, 116.800], ["M9", 28.144, 120.800], ["M9", 28.144, 124.800], ["M9", 36.784, 156.000], ["M9", 36.784, 160.000], ["M9", 36.784, 164.000], ["M9", 36.784, 168.000], ["M9", 28.144, 156.000], ["M9", 28.144, 160.000], ["M9", 28.144, 164.000], ["M9", 28.144, 168.000], ["M9", 36.784, 199.200], ["M9", 36.784, 203.200], ["M9", 36.784, 207.200], ["M9", 36.784, 211.200], ["M9", 28.144, 199.200], ["M9", 28.144, 203.200], ["M9", 28.144, 207.200], ["M9", 28.144, 211.200], ["M9", 36.784, 242.400], ["M9", 36.784, 246.400], ["M9", 36.784, 250.400], ["M9", 36.784, 254.400], ["M9", 28.144, 242.400], ["M9", 28.144, 246.400], ["M9", 28.144, 250.400], ["M9", 28.144, 254.400], ["M9", 36.784, 285.600], ["M9", 36.784, 289.600], ["M9", 36.784, 293.600], ["M9", 36.784, 297.600], ["M9", 28.144, 285.600], ["M9", 28.144, 289.600], ["M9", 28.144, 293.600], ["M9", 28.144, 297.600], ["M9", 36.784, 328.800], ["M9", 36.784, 332.800], ["M9", 36.784, 336.800], ["M9", 36.784, 340.800], ["M9", 28.144, 328.800], ["M9", 28.144, 332.800], ["M9", 28.144, 336.800], ["M9", 28.144, 340.800], ["M9", 36.784, 372.000], ["M9", 36.784, 376.000], ["M9", 36.784, 380.000], ["M9", 36.784, 384.000], ["M9", 28.144, 372.000], ["M9", 28.144, 376.000], ["M9", 28.144, 380.000], ["M9", 28.144, 384.000], ["M9", 36.784, 415.200], ["M9", 36.784, 419.200], ["M9", 36.784, 423.200], ["M9", 36.784, 427.200], ["M9", 28.144, 415.200], ["M9", 28.144, 419.200], ["M9", 28.144, 423.200], ["M9", 28.144, 427.200], ["M9", 36.784, 458.400], ["M9", 36.784, 462.400], ["M9", 36.784, 466.400], ["M9", 36.784, 470.400], ["M9", 28.144, 458.400], ["M9", 28.144, 462.400], ["M9", 28.144, 466.400], ["M9", 28.144, 470.400], ["M9", 36.784, 501.600], ["M9", 36.784, 505.600], ["M9", 36.784, 509.600], ["M9", 36.784, 513.600], ["M9", 28.144, 501.600], ["M9", 28.144, 505.600], ["M9", 28.144, 509.600], ["M9", 28.144, 513.600], ["M9", 36.784, 544.800], ["M9", 36.784, 548.800], ["M9", 36.784, 552.800], ["M9", 36.784, 556.800], ["M9", 28.144, 544.800], ["M9", 28.144, 548.800], ["M9", 28.144, 552.800], ["M9", 28.144, 556.800], ["M9", 36.784, 588.000], ["M9", 36.784, 592.000], ["M9", 36.784, 596.000], ["M9", 36.784, 600.000], ["M9", 28.144, 588.000], ["M9", 28.144, 592.000], ["M9", 28.144, 596.000], ["M9", 28.144, 600.000], ["M9", 36.784, 631.200], ["M9", 36.784, 635.200], ["M9", 36.784, 639.200], ["M9", 36.784, 643.200], ["M9", 28.144, 631.200], ["M9", 28.144, 635.200], ["M9", 28.144, 639.200], ["M9", 28.144, 643.200], ["M9", 36.784, 674.400], ["M9", 36.784, 678.400], ["M9", 36.784, 682.400], ["M9", 36.784, 686.400], ["M9", 28.144, 674.400], ["M9", 28.144, 678.400], ["M9", 28.144, 682.400], ["M9", 28.144, 686.400], ["M9", 36.784, 717.600], ["M9", 36.784, 721.600], ["M9", 36.784, 725.600], ["M9", 36.784, 729.600], ["M9", 28.144, 717.600], ["M9", 28.144, 721.600], ["M9", 28.144, 725.600], ["M9", 28.144, 729.600], ["M9", 36.784, 760.800], ["M9", 36.784, 764.800], ["M9", 36.784, 768.800], ["M9", 28.144, 760.800], ["M9", 28.144, 764.800], ["M9", 28.144, 768.800], ["M9", 79.984, 26.400], ["M9", 79.984, 30.400], ["M9", 79.984, 34.400], ["M9", 79.984, 38.400], ["M9", 71.344, 26.400], ["M9", 71.344, 30.400], ["M9", 71.344, 34.400], ["M9", 71.344, 38.400], ["M9", 79.984, 69.600], ["M9", 79.984, 73.600], ["M9", 79.984, 77.600], ["M9", 79.984, 81.600], ["M9", 71.344, 69.600], ["M9", 71.344, 73.600], ["M9", 71.344, 77.600], ["M9", 71.344, 81.600], ["M9", 79.984, 112.800], ["M9", 79.984, 116.800], ["M9", 79.984, 120.800], ["M9", 79.984, 124.800], ["M9", 71.344, 112.800], ["M9", 71.344, 116.800], ["M9", 71.344, 120.800], ["M9", 71.344, 124.800], ["M9", 79.984, 156.000], ["M9", 79.984, 160.000], ["M9", 79.984, 164.000], ["M9", 79.984, 168.000], ["M9", 71.344, 156.000], ["M9", 71.344, 160.000], ["M9", 71.344, 164.000], ["M9", 71.344, 168.000], ["M9", 79.984, 199.200], ["M9", 79.984, 203.200], ["M9", 79.984, 207.200], ["M9", 79.984, 211.200], ["M9", 71.344, 199.200], ["M9", 71.344, 203.200], ["M9", 71.344, 207.200], ["M9", 71.344, 211.200], ["M9", 79.984, 242.400], ["M9", 79.984, 246.400], ["M9", 79.984, 250.400], ["M9", 79.984, 254.400], ["M9", 71.344, 242.400], ["M9", 71.344, 246.400], ["M9", 71.344, 250.400], ["M9", 71.344, 254.400], ["M9", 79.984, 285.600], ["M9", 79.984, 289.600], ["M9", 79.984, 293.600], ["M9", 79.984, 297.600], ["M9", 71.344, 285.600], ["M9", 71.344, 289.600], ["M9", 71.344, 293.600], ["M9", 71.344, 297.600], ["M9", 79.984, 328.800], ["M9", 79.984, 332.800], ["M9", 79.984, 336.800], ["M9", 79.984, 340.800], ["M9", 71.344, 328.800], ["M9", 71.344, 332.800], ["M9", 71.344, 336.800], ["M9", 71.344, 340.800], ["M9", 79.984, 372.000], ["M9", 79.984, 376.000], ["M9", 79.984, 380.000], ["M9", 79.984, 384.000], ["M9", 71.344, 372.000], ["M9", 71.344, 376.000], ["M9", 71.344, 380.000], ["M9", 71.344, 384.000], ["M9", 79.984, 415.200], ["M9", 79.984, 419.200], ["M9", 79.984, 423.200], ["M9", 79.984, 427.200], ["M9", 71.344, 415.200], ["M9", 71.344, 419.200], ["M9", 71.344, 423.200], ["M9", 71.344, 427.200], ["M9", 79.984, 458.400], ["M9", 79.984, 462.400], ["M9", 79.984, 466.400], ["M9", 79.984, 470.400], ["M9", 71.344, 458.400], ["M9", 71.344, 462.400], ["M9", 71.344, 466.400], ["M9", 71.344, 470.400], ["M9", 79.984, 501.600], ["M9", 79.984, 505.600], ["M9", 79.984, 509.600], ["M9", 79.984, 513.600], ["M9", 71.344, 501.600], ["M9", 71.344, 505.600], ["M9", 71.344, 509.600], ["M9", 71.344, 513.600], ["M9", 79.984, 544.800], ["M9", 79.984, 548.800], ["M9", 79.984, 552.800], ["M9", 79.984, 556.800], ["M9", 71.344, 544.800], ["M9", 71.344, 548.800], ["M9", 71.344, 552.800], ["M9", 71.344, 556.800], ["M9", 79.984, 588.000], ["M9", 79.984, 592.000], ["M9", 79.984, 596.000], ["M9", 79.984, 600.000], ["M9", 71.344, 588.000], ["M9", 71.344, 592.000], ["M9", 71.344, 596.000], ["M9", 71.344, 600.000], ["M9", 79.984, 631.200], ["M9", 79.984, 635.200], ["M9", 79.984, 639.200], ["M9", 79.984, 643.200], ["M9", 71.344, 631.200], ["M9", 71.344, 635.200], ["M9", 71.344, 639.200], ["M9", 71.344, 643.200], ["M9", 79.984, 674.400], ["M9", 79.984, 678.400], ["M9", 79.984, 682.400], ["M9", 79.984, 686.400], ["M9", 71.344, 674.400], ["M9", 71.344, 678.400], ["M9", 71.344, 682.400], ["M9", 71.344, 686.400], ["M9", 79.984, 717.600], ["M9", 79.984, 721.600], ["M9", 79.984, 725.600], ["M9", 79.984, 729.600], ["M9", 71.344, 717.600], ["M9", 71.344, 721.600], ["M9", 71.344, 725.600], ["M9", 71.344, 729.600], ["M9", 79.984, 760.800], ["M9", 79.984, 764.800], ["M9", 79.984, 768.800], ["M9", 71.344, 760.800], ["M9", 71.344, 764.800], ["M9", 71.344, 768.800], ["M9", 123.184, 26.400], ["M9", 123.184, 30.400], ["M9", 123.184, 34.400], ["M9", 123.184, 38.400], ["M9", 114.544, 26.400], ["M9", 114.544, 30.400], ["M9", 114.544, 34.400], ["M9", 114.544, 38.400], ["M9", 123.184, 69.600], ["M9", 123.184, 73.600], ["M9", 123.184, 77.600], ["M9", 123.184, 81.600], ["M9", 114.544, 69.600], ["M9", 114.544, 73.600], ["M9", 114.544, 77.600], ["M9", 114.544, 81.600], ["M9", 123.184, 112.800], ["M9", 123.184, 116.800], ["M9", 123.184, 120.800], ["M9", 123.184, 124.800], ["M9", 114.544, 112.800], ["M9", 114.544, 116.800], ["M9", 114.544, 120.800], ["M9", 114.544, 124.800], ["M9", 123.184, 156.000], ["M9", 123.184, 160.000], ["M9", 123.184, 164.000], ["M9", 123.184, 168.000], ["M9", 114.544, 156.000], ["M9", 114.544, 160.000], ["M9", 114.544, 164.000], ["M9", 114.544, 168.000], ["M9", 166.384, 26.400], ["M9", 166.384, 30.400], ["M9", 166.384, 34.400], ["M9", 166.384, 38.400], ["M9", 157.744, 26.400], ["M9", 157.744, 30.400], ["M9", 157.744, 34.400], ["M9", 157.744, 38.400], ["M9", 166.384, 69.600], ["M9", 166.384, 73.600], ["M9", 166.384, 77.600], ["M9", 166.384, 81.600], ["M9", 157.744, 69.600], ["M9", 157.744, 73.600], ["M9", 157.744, 77.600], ["M9", 157.744, 81.600], ["M9", 166.384, 112.800], ["M9", 166.384, 116.800], ["M9", 166.384, 120.800], ["M9", 166.384, 124.800], ["M9", 157.744, 112.800], ["M9", 157.744, 116.800], ["M9", 157.744, 120.800], ["M9", 157.744, 124.800], ["M9", 166.384, 156.000], ["M9", 166.384, 160.000], ["M9", 166.384, 164.000], ["M9", 166.384, 168.000], ["M9", 157.744, 156.000], ["M9", 157.744, 160.000], ["M9", 157.744, 164.000], ["M9", 157.744, 168.000], ["M9", 209.584, 26.400], ["M9", 209.584, 30.400], ["M9", 209.584, 34.400], ["M9", 209.584, 38.400], ["M9", 200.944, 26.400], ["M9", 200.944, 30.400], ["M9", 200.944, 34.400], ["M9", 200.944, 38.400], ["M9", 209.584, 69.600], ["M9", 209.584, 73.600], ["M9", 209.584, 77.600], ["M9", 209.584, 81.600], ["M9", 200.944, 69.600], ["M9", 200.944, 73.600], ["M9", 200.944, 77.600], ["M9", 200.944, 81.600], ["M9", 209.584, 112.800], ["M9", 209.584, 116.800], ["M9", 209.584, 120.800], ["M9", 209.584, 124.800], ["M9", 200.944, 112.800], ["M9", 200.944, 116.800], ["M9", 200.944, 120.800], ["M9", 200.944, 124.800], ["M9", 209.584, 156.000], ["M9", 209.584, 160.000], ["M9", 209.584, 164.000], ["M9", 209.584, 168.000], ["M9", 200.944, 156.000], ["M9", 200.944, 160.000], ["M9", 200.944, 164.000], ["M9", 200.944, 168.000], ["M9", 252.784, 26.400], ["M9", 252.784, 30.400], ["M9", 252.784, 34.400], ["M9", 252.784, 38.400], ["M9", 244.144, 26.400], ["M9", 244.144, 30.400], ["M9", 244.144, 34.400], ["M9", 244.144, 38.400], ["M9", 252.784, 69.600], ["M9", 252.784, 73.600], ["M9", 252.784, 77.600], ["M9", 252.784, 81.600], ["M9", 244.144, 69.600], ["M9", 244.144, 73.600], ["M9", 244.144, 77.600], ["M9", 244.144, 81.600], ["M9", 252.784, 112.800], ["M9", 252.784, 116.800], ["M9", 252.784, 120.800], ["M9", 252.784, 124.800], ["M9", 244.144, 112.800], ["M9", 244.144, 116.800], ["M9", 244.144, 120.800], ["M9", 244.144, 124.800], ["M9", 252.784, 156.000], ["M9", 252.784, 160.000], ["M9", 252.784, 164.000], ["M9", 252.784, 168.000], ["M9", 244.144, 156.000], ["M9", 244.144, 160.000], ["M9", 244.144, 164.000], ["M9", 244.144, 168.000], ["M9", 295.984, 26.400], ["M9", 295.984, 30.400], ["M9", 295.984, 34.400], ["M9", 295.984, 38.400], ["M9", 287.344, 26.400], ["M9", 287.344, 30.400], ["M9", 287.344, 34.400], ["M9", 287.344, 38.400], ["M9", 295.984, 69.600], ["M9", 295.984, 73.600], ["M9", 295.984, 77.600], ["M9", 295.984, 81.600], ["M9", 287.344, 69.600], ["M9", 287.344, 73.600], ["M9", 287.344, 77.600], ["M9", 287.344, 81.600], ["M9", 295.984, 112.800], ["M9", 295.984, 116.800], ["M9", 295.984, 120.800], ["M9", 295.984, 124.800], ["M9", 287.344, 112.800], ["M9", 287.344, 116.800], ["M9", 287.344, 120.800], ["M9", 287.344, 124.800], ["M9", 295.984, 156.000], ["M9", 295.984, 160.000], ["M9", 295.984, 164.000], ["M9", 295.984, 168.000], ["M9", 287.344, 156.000], ["M9", 287.344, 160.000], ["M9", 287.344, 164.000], ["M9", 287.344, 168.000], ["M9", 339.184, 26.400], ["M9", 339.184, 30.400], ["M9", 339.184, 34.400], ["M9", 339.184, 38.400], ["M9", 330.544, 26.400], ["M9", 330.544, 30.400], ["M9", 330.544, 34.400], ["M9", 330.544, 38.400], ["M9", 339.184, 69.600], ["M9", 339.184, 73.600], ["M9", 339.184, 77.600], ["M9", 339.184, 81.600], ["M9", 330.544, 69.600], ["M9", 330.544, 73.600], ["M9", 330.544, 77.600], ["M9", 330.544, 81.600], ["M9", 339.184, 112.800], ["M9", 339.184, 116.800], ["M9", 339.184, 120.800], ["M9", 339.184, 124.800], ["M9", 330.544, 112.800], ["M9", 330.544, 116.800], ["M9", 330.544, 120.800], ["M9", 330.544, 124.800], ["M9", 339.184, 156.000], ["M9", 339.184, 160.000], ["M9", 339.184, 164.000], ["M9", 339.184, 168.000], ["M9", 330.544, 156.000], ["M9", 330.544, 160.000], ["M9", 330.544, 164.000], ["M9", 330.544, 168.000], ["M9", 382.384, 26.400], ["M9", 382.384, 30.400], ["M9", 382.384, 34.400], ["M9", 382.384, 38.400], ["M9", 373.744, 26.400], ["M9", 373.744, 30.400], ["M9", 373.744, 34.400], ["M9", 373.744, 38.400], ["M9", 382.384, 69.600], ["M9", 382.384, 73.600], ["M9", 382.384, 77.600], ["M9", 382.384, 81.600], ["M9", 373.744, 69.600], ["M9", 373.744, 73.600], ["M9", 373.744, 77.600], ["M9", 373.744, 81.600], ["M9", 382.384, 112.800], ["M9", 382.384, 116.800], ["M9", 382.384, 120.800], ["M9", 382.384, 124.800], ["M9", 373.744, 112.800], ["M9", 373.744, 116.800], ["M9", 373.744, 120.800], ["M9", 373.744, 124.800], ["M9", 382.384, 156.000], ["M9", 382.384, 160.000], ["M9", 382.384, 164.000], ["M9", 382.384, 168.000], ["M9", 373.744, 156.000], ["M9", 373.744, 160.000], ["M9", 373.744, 164.000], ["M9", 373.744, 168.000], ["M9", 425.584, 26.400], ["M9", 425.584, 30.400], ["M9", 425.584, 34.400], ["M9", 425.584, 38.400], ["M9", 416.944, 26.400], ["M9", 416.944, 30.400], ["M9", 416.944, 34.400], ["M9", 416.944, 38.400], ["M9", 425.584, 69.600], ["M9", 425.584, 73.600], ["M9", 425.584, 77.600], ["M9", 425.584, 81.600], ["M9", 416.944, 69.600], ["M9", 416.944, 73.600], ["M9", 416.944, 77.600], ["M9", 416.944, 81.600], ["M9", 425.584, 112.800], ["M9", 425.584, 116.800], ["M9", 425.584, 120.800], ["M9", 425.584, 124.800], ["M9", 416.944, 112.800], ["M9", 416.944, 116.800], ["M9", 416.944, 120.800], ["M9", 416.944, 124.800], ["M9", 425.584, 156.000], ["M9", 425.584, 160.000], ["M9", 425.584, 164.000], ["M9", 425.584, 168.000], ["M9", 416.944, 156.000], ["M9", 416.944, 160.000], ["M9", 416.944, 164.000], ["M9", 416.944, 168.000], ["M9", 468.784, 26.400], ["M9", 468.784, 30.400], ["M9", 468.784, 34.400], ["M9", 468.784, 38.400], ["M9", 460.144, 26.400], ["M9", 460.144, 30.400], ["M9", 460.144, 34.400], ["M9", 460.144, 38.400], ["M9", 468.784, 69.600], ["M9", 468.784, 73.600], ["M9", 468.784, 77.600], ["M9", 468.784, 81.600], ["M9", 460.144, 69.600], ["M9", 460.144, 73.600], ["M9", 460.144, 77.600], ["M9", 460.144, 81.600], ["M9", 468.784, 112.800], ["M9", 468.784, 116.800], ["M9", 468.784, 120.800], ["M9", 468.784, 124.800], ["M9", 460.144, 112.800], ["M9", 460.144, 116.800], ["M9", 460.144, 120.800], ["M9", 460.144, 124.800], ["M9", 468.784, 156.000], ["M9", 468.784, 160.000], ["M9", 468.784, 164.000], ["M9", 468.784, 168.000], ["M9", 460.144, 156.000], ["M9", 460.144, 160.000], ["M9", 460.144, 164.000], ["M9", 460.144, 168.000], ["M9", 511.984, 26.400], ["M9", 511.984, 30.400], ["M9", 511.984, 34.400], ["M9", 511.984, 38.400], ["M9", 503.344, 26.400], ["M9", 503.344, 30.400], ["M9", 503.344, 34.400], ["M9", 503.344, 38.400], ["M9", 511.984, 69.600], ["M9", 511.984, 73.600], ["M9", 511.984, 77.600], ["M9", 511.984, 81.600], ["M9", 503.344, 69.600], ["M9", 503.344, 73.600], ["M9", 503.344, 77.600], ["M9", 503.344, 81.600], ["M9", 511.984, 112.800], ["M9", 511.984, 116.800], ["M9", 511.984, 120.800], ["M9", 511.984, 124.800], ["M9", 503.344, 112.800], ["M9", 503.344, 116.800], ["M9", 503.344, 120.800], ["M9", 503.344, 124.800], ["M9", 511.984, 156.000], ["M9", 511.984, 160.000], ["M9", 511.984, 164.000], ["M9", 511.984, 168.000], ["M9", 503.344, 156.000], ["M9", 503.344, 160.000], ["M9", 503.344, 164.000], ["M9", 503.344, 168.000], ["M9", 555.184, 26.400], ["M9", 555.184, 30.400], ["M9", 555.184, 34.400], ["M9", 555.184, 38.400], ["M9", 546.544, 26.400], ["M9", 546.544, 30.400], ["M9", 546.544, 34.400], ["M9", 546.544, 38.400], ["M9", 555.184, 69.600], ["M9", 555.184, 73.600], ["M9", 555.184, 77.600], ["M9", 555.184, 81.600], ["M9", 546.544, 69.600], ["M9", 546.544, 73.600], ["M9", 546.544, 77.600], ["M9", 546.544, 81.600], ["M9", 555.184, 112.800], ["M9", 555.184, 116.800], ["M9", 555.184, 120.800], ["M9", 555.184, 124.800], ["M9", 546.544, 112.800], ["M9", 546.544, 116.800], ["M9", 546.544, 120.800], ["M9", 546.544, 124.800], ["M9", 555.184, 156.000], ["M9", 555.184, 160.000], ["M9", 555.184, 164.000], ["M9", 555.184, 168.000], ["M9", 546.544, 156.000], ["M9", 546.544, 160.000], ["M9", 546.544, 164.000], ["M9", 546.544, 168.000]]

[[mode]]
name = "func"
sdc = ["sdc/madtom_pts_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/madtom_pts_shift.sdc"]

[[macro]]
name = "pts_slice"
lef = "build/slice/views/pts_slice.lef"
gds = "build/slice/final/pts_slice.gds"
lib = { slow = "build/slice/views/pts_slice_slow.lib", fast = "build/slice/views/pts_slice_fast.lib", typical = "build/slice/views/pts_slice_typical.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains are stitched in the layout"

# Crossings, named as in the final netlist. Each reset pin asserts its
# domain's two-flop synchronizers asynchronously and is released through them;
# in test_mode the bypass muxes pass the pin instead, which only the shift
# mode uses, and shift is not searched for crossings.
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["g_slice[*].u_slice.rst_n", "g_slice[*].u_slice.ring_rst_n"]
modes = ["func"]
reason = "each slice releases its reset pins through its own two-flop synchronizers, which the slice's sign-off checks"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_hub.u_reset_sync.stage_first", "u_hub.u_reset_sync.stage_second", "u_hub.u_port_reset_sync.stage_first", "u_hub.u_port_reset_sync.stage_second", "u_hub.u_tm_stage.g_own_reset.u_port_reset_sync.stage_first", "u_hub.u_tm_stage.g_own_reset.u_port_reset_sync.stage_second", "u_hub.u_snapshot_reset_sync.stage_first", "u_hub.u_snapshot_reset_sync.stage_second"]
modes = ["func"]
reason = "rst_n is released into clk through u_reset_sync and the two port copies, into ring_clk through u_snapshot_reset_sync"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_hub.u_ring_reset_sync.stage_first", "u_hub.u_ring_reset_sync.stage_second", "u_hub.u_ring_port_reset_sync.stage_first", "u_hub.u_ring_port_reset_sync.stage_second"]
modes = ["func"]
reason = "ring_rst_n is released into ring_clk through u_ring_reset_sync and its port copy"

# Status snapshots (clk to ring_clk) cross by a toggle handshake.
[[crossing]]
scheme = "synchroniser"
from = ["u_hub.u_registers.u_snapshot.request", "u_hub.u_registers.u_snapshot.acknowledge"]
reason = "handshake toggles, each synchronized by a two-flop synchronizer in the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_hub.u_registers.u_snapshot.hold"]
to = ["u_hub.u_registers.u_snapshot.dst_data"]
reason = "held data: the source loads it only with a request toggle, and the destination copies it only once the synchronized request differs from its acknowledge"

# Scan ports carry no traffic in func; in shift every port gets a budget of
# 40% of the shift period. Every port is driven and loaded alike.

# Registers on port paths clocked apart for pin timing: the TM stage's slots take tm_data and
# tm_valid after 600 um of M7 from the TM pins, and the grants take out_ready together with the
# far slices' counts over the vertical arm. Both are clocked later than the mean arrival (the
# flow's useful skew on the routed layout), so that these wires fit in the cycle; the paths that
# leave them are timed with that later clock, and the port budgets still count from the mean.
[[timing.offset]]
name = ["u_hub.u_tm_stage.g_slot*", "u_hub.u_arbiter.grant*"]
reason = "the TM stage's slots and the grants are clocked later than the mean arrival so that the TM pins' 600 um run and the arm's count wires fit in the cycle; every path into and out of them is timed with that clock"

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
