# Release 1.0's layouts and netlists, from its release run at 250c23c (runs
# part-16 and top-26): the output of make release-1.0-checksums, run with
# BUILD set to that run's build folder.
bcb2ce2f98ff0115d593943084e150fa86be3e5cc9beffd4a7bd50cd3d8eee16  trm_part/final/trm_part.def
3d9ea45d0433dc5500b1069ced827a1e764b39fd85ca9a1c60828f5c5a8d8052  trm_part/final/trm_part.v
7a3c87c71a6d51b62c8a3d94097062ef705bfdf4a233c7c3123cc9e3c0071c56  trm_part/views/trm_part.lef
aedadb2afe48928b61af749de4ab3c4713db9e7012a9e2df99d33d4d8500146b  trm_top/final/trm_top.def
5e12d75b31472894e7cd834c13ea385e85e9919e5a0133c21ae856cc6e95e53e  trm_top/final/trm_top.v
