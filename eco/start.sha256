# R12, the ECO's start: checksums written by make eco-start-sums from build/qae; do not edit
3df4ea754423edcd512b14af0cefb1e6e30740b89328339b7f6c5de57042ee3c  1_synth.v
15376c22268b24aef8a732b42c29d39460463b71329e09ef602feafa7f099843  6_final.v
1c8109e8f434069fe3855134abf67f6f3e4b2908ab19d725a530fd371283180b  6_final.def
