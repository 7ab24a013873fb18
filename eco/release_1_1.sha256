# Release 1.1's layouts, netlists and partition views from its release run
# (commit 37ec9e3, part-18 and top-28): the output of
# make release-1.1-checksums, run with BUILD set to that run's build folder.
# GDS digests leave out the dates of writing (scripts/layout_digest.py).
0dbc4f934b1e0689ca00068698a06899b466aa77d0b1076c4942233220ff977b  trm_part_eco/final/trm_part.def
ba2fd547b8fc47dbb127861293825d4a8f2b8c1a892c5aff54989193d4d655d3  trm_part_eco/final/trm_part.v
53828b79baaea5a83a354b2c72570456c41b322ccc50f288fd5a6f0cb51e62dd  trm_part_eco/final/trm_part.gds
7af86fafb78ac52eee476341a9af25e115e7dd01d3eeecf55705f03a44b3ba43  trm_part_eco/views/trm_part.lef
4e3f4acf8c80e642b59f0d5251f3f806e6982e40a27f54bcfc2b58bcfff5569f  trm_part_eco/views/trm_part_slow.lib
14ff3b0f61e59f1d483da32702ab0c4c618d7d680019bd7ac050d0dfef6964ea  trm_part_eco/views/trm_part_typ.lib
30101d742ce78cac076dae7d33b524888674683131d652f7a3bd3c567d000f97  trm_part_eco/views/trm_part_fast.lib
76daf79512fa00c378349d5066c3ed3af969f4fcf0aa8611b15fa362a902b40d  trm_part_eco/views/trm_part_pg.v
aedadb2afe48928b61af749de4ab3c4713db9e7012a9e2df99d33d4d8500146b  trm_top_eco/final/trm_top.def
5e12d75b31472894e7cd834c13ea385e85e9919e5a0133c21ae856cc6e95e53e  trm_top_eco/final/trm_top.v
101b8e54bfb1ec8dc3e7a4a82417496b0d2c080ce44521a9c91e1a94b5bddeed  trm_top_eco/final/trm_top.gds
