# The ECO's start: checksums written by make eco-start-sums from build/qae; do not edit
5049a3816413b8369b836784d28ff11c3146edadb3ced56ffca16a742bbaf411  1_synth.v
77d1912b8498aec3747248d585fa17107eaccbe258892bb39569e06b293c2390  6_final.v
155b5f509c18111fca00ec05b1b7d918c3201be024bd0da44fa56f215b0eb4c6  6_final.def
