# Release 1.3's partition and top layouts and netlists: the output of make
# release-1.3-checksums on a working build whose layouts equal those of
# release 1.3's release run (commit d67b9e6, part-21 and top-31). Top DEF
# md5 1a4845607a77 and GDS 3f31c5dff429, partition DEF md5 c392e56f0743
# and GDS dd10daeb42d9.
# GDS digests leave out the dates of writing (scripts/layout_digest.py).
6f17e140d7e8171f17c8de5297436cabe078a04be294700808ed2fc4b83b4556  trm_part_1_3/final/trm_part.def
bc6e8a3607a69e12820dfd4b1e98c5c8b4c4ca68b1a3882726205acb1e3fb92b  trm_part_1_3/final/trm_part.v
dd10daeb42d958bb1d918661b6d1b372900709bbb03a58f74c473d36bb6b5fa2  trm_part_1_3/final/trm_part.gds
a0b582084e025bf7ce0034a9ace3f831449c0c92f3e1063508f130ddf4c1aeca  trm_top_1_3/final/trm_top.def
12105b9754a0b68806b8887565b8acc84fdbf1601a6bf08e5a01d094d592f760  trm_top_1_3/final/trm_top.v
3f31c5dff4294a95e9d1ab37b1c6c778669278835e5cf7cafc58dd855e412855  trm_top_1_3/final/trm_top.gds
