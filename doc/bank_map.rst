.. ===========================================================================
.. bank_map.rst
.. Pixels, words, macros and their places on the die
.. ===========================================================================

=========================================
Elver-TRM Bank Map
=========================================

The plane of Elver-TRM holds 512 x 512 pixels of 4 bits. It is stored as
16,384 words of 64 bits in sixteen RM_IHPSG13_1P_1024x64_c2_bm_bist SRAMs,
four in each of the partitions ``u_part0`` to ``u_part3``, and every word
holds sixteen adjacent pixels of one world row. This map takes a pixel, a
stamp or a displayed beat to its partition, bank, macro address and nibble,
and a macro to its instance, its memory test flag and its place on the die.
The rules behind it are those of the Elver-TRM Interface Specification,
section 3.1.

1. World address
================

1.1 Pixel to word
-----------------

A world pixel at row ``r`` and column ``x`` is found as the following table
shows. The macro index is also the bit of ``bist_fail`` that belongs to the
macro.

================= ============================== ============ ==================================
Quantity          Value                          Range        Note
================= ============================== ============ ==================================
Word column ``w`` ``x[8:4]``                     0 to 31      ``x / 16``
Nibble ``n``      ``x[3:0]``                     0 to 15      Word bits ``4n+3:4n``
Partition ``p``   ``2 r[0] + w[0]``              0 to 3       Instance ``u_partp``
Bank ``b``        ``2 r[1] + w[1]``              0 to 3       Instance ``u_bankb`` in the partition
Macro address     ``8 r[8:2] + w[4:2]``          0 to 1,023   ``A_ADDR`` and ``bist_addr``
Macro index       ``4p + b``                     0 to 15      Bit of ``bist_fail``
================= ============================== ============ ==================================

1.2 Word to pixels
------------------

A macro address ``a`` in bank ``b`` of partition ``p`` holds world row
``r`` and word column ``w`` as follows, and its sixteen pixels are world
columns ``16w`` to ``16w + 15``, nibble ``n`` at column ``16w + n``.

======== ==================================
Quantity Value
======== ==================================
``r``    ``4 a[9:3] + 2 b[1] + p[1]``
``w``    ``4 a[2:0] + 2 b[0] + p[0]``
======== ==================================

For example, the pixel at world row 174 and column 215 has ``w`` = 13 and
``n`` = 7. It lies in partition 1, bank 2, at macro address 347
(``8 x 43 + 3``), in bits 31:28 of the word, and so in macro 6. Going back,
address 347 of that macro gives ``r`` = 4 x 43 + 2 = 174 and
``w`` = 4 x 3 + 1 = 13.

1.3 Bits of a word
------------------

The nibble of a pixel sits at the following bits in each word that carries
it.

===================================================== =========================
Word                                                  Bits of nibble ``n``
===================================================== =========================
Stored word (``A_DIN``, ``A_DOUT``)                   ``4n+3:4n``
Partition's intensity response (128 bits)             ``8n+7:8n``
Memory test background (``bist_data`` in every byte)  Byte ``n / 2``
===================================================== =========================

A stored bit ``j`` therefore belongs to world column ``16w + j / 4`` and is
bit ``j mod 4`` of that pixel's stored code.

2. View coordinates
===================

Stamps and frames are given in view coordinates. The committed offset
``(ox, oy)`` takes view pixel ``(vx, vy)`` to world column
``(ox + vx) mod 512`` and world row ``(oy + vy) mod 512``. It is ``(0, 0)``
after a core reset, so view and world coincide until the first commit.

A stamp word with view row ``vrow``, view word column ``vcol`` and hit bit
``i`` sets view pixel ``(16 vcol + i, vrow)``. With ``ox = 16q + k``, the
stamp lands as the following table shows, at world row
``(oy + vrow) mod 512``.

==================== ==================================== ====================
Hit bits             World word column                    Nibbles
==================== ==================================== ====================
``0`` to ``15 - k``  ``(q + vcol) mod 32``                ``k`` to ``15``
``16 - k`` to ``15`` ``(q + vcol + 1) mod 32``            ``0`` to ``k - 1``
==================== ==================================== ====================

For ``k`` = 0 the second row is empty and the stamp writes one word. For any
other ``k`` the two words lie in the two partitions of one floorplan row.

Beat ``j`` of a frame (0 to 65,535) carries view row ``j / 128`` and view
columns ``4 (j mod 128)`` to ``4 (j mod 128) + 3``, pixel ``i`` of the four
in ``pix_data`` bits ``8i+7:8i``. The offset that takes them to the world is
the one taken at the first word of that view row (Elver-TRM Interface
Specification, section 3.5), so a frame that crosses a commit shows rows
under two offsets.

3. Macros
=========

3.1 Instances and flags
-----------------------

The sixteen macros are listed in the following table. The instance path
separates the two levels with ``/``, as the timing views and the top's DEF
do. Inside the partition the macro is one flattened instance, written in
Verilog as the escaped name ``\u_bank0.u_sram.u_macro``, so a simulator
reaches it as ``trm_top.u_part0.\u_bank0.u_sram.u_macro`` (with the space
that ends an escaped name). The synthesized and final netlists of the
partition use the same names.

===== ================= ========= ==== =============== =============== ==================================
Macro Fail bit          Partition Bank World rows      Word columns    Instance path
===== ================= ========= ==== =============== =============== ==================================
0     ``bist_fail[0]``  u_part0   0    ``r mod 4 = 0`` ``w mod 4 = 0`` ``u_part0/u_bank0.u_sram.u_macro``
1     ``bist_fail[1]``  u_part0   1    ``r mod 4 = 0`` ``w mod 4 = 2`` ``u_part0/u_bank1.u_sram.u_macro``
2     ``bist_fail[2]``  u_part0   2    ``r mod 4 = 2`` ``w mod 4 = 0`` ``u_part0/u_bank2.u_sram.u_macro``
3     ``bist_fail[3]``  u_part0   3    ``r mod 4 = 2`` ``w mod 4 = 2`` ``u_part0/u_bank3.u_sram.u_macro``
4     ``bist_fail[4]``  u_part1   0    ``r mod 4 = 0`` ``w mod 4 = 1`` ``u_part1/u_bank0.u_sram.u_macro``
5     ``bist_fail[5]``  u_part1   1    ``r mod 4 = 0`` ``w mod 4 = 3`` ``u_part1/u_bank1.u_sram.u_macro``
6     ``bist_fail[6]``  u_part1   2    ``r mod 4 = 2`` ``w mod 4 = 1`` ``u_part1/u_bank2.u_sram.u_macro``
7     ``bist_fail[7]``  u_part1   3    ``r mod 4 = 2`` ``w mod 4 = 3`` ``u_part1/u_bank3.u_sram.u_macro``
8     ``bist_fail[8]``  u_part2   0    ``r mod 4 = 1`` ``w mod 4 = 0`` ``u_part2/u_bank0.u_sram.u_macro``
9     ``bist_fail[9]``  u_part2   1    ``r mod 4 = 1`` ``w mod 4 = 2`` ``u_part2/u_bank1.u_sram.u_macro``
10    ``bist_fail[10]`` u_part2   2    ``r mod 4 = 3`` ``w mod 4 = 0`` ``u_part2/u_bank2.u_sram.u_macro``
11    ``bist_fail[11]`` u_part2   3    ``r mod 4 = 3`` ``w mod 4 = 2`` ``u_part2/u_bank3.u_sram.u_macro``
12    ``bist_fail[12]`` u_part3   0    ``r mod 4 = 1`` ``w mod 4 = 1`` ``u_part3/u_bank0.u_sram.u_macro``
13    ``bist_fail[13]`` u_part3   1    ``r mod 4 = 1`` ``w mod 4 = 3`` ``u_part3/u_bank1.u_sram.u_macro``
14    ``bist_fail[14]`` u_part3   2    ``r mod 4 = 3`` ``w mod 4 = 1`` ``u_part3/u_bank2.u_sram.u_macro``
15    ``bist_fail[15]`` u_part3   3    ``r mod 4 = 3`` ``w mod 4 = 3`` ``u_part3/u_bank3.u_sram.u_macro``
===== ================= ========= ==== =============== =============== ==================================

3.2 Memory test failures
------------------------

``bist_fail`` names the macro and not the address. Every macro receives the
same test access, and ``bist_addr`` is the macro address of section 1.1
unchanged. The failing address is the one of the read whose compare set the
flag, which the test controller finds from the cycle at which the bit rose
(strobe and flag latencies in the Elver-TRM Interface Specification, section
5). The following table follows one failure to the plane.

=============================== =============================================
Step                            Value
=============================== =============================================
Flag                            ``bist_fail[6]`` rises after a read of 347
Macro                           6, ``u_part1/u_bank2.u_sram.u_macro``
World row                       4 x 43 + 2 x 1 + 0 = 174
Word column                     4 x 3 + 2 x 0 + 1 = 13
World columns                   208 to 223
=============================== =============================================

The flag does not tell which bit of the word failed, so a failure covers
the sixteen pixels of the word.

4. Floorplan
============

The die is 3,590.88 x 1,992.06 um with its origin at the south-west corner
(Elver-TRM Specification, section 11). The south partitions are placed R0
and the north ones MX. Inside a partition the north macros (banks 0 and 2)
are R0 and the south ones (banks 1 and 3) MX, with banks 0 and 1 on the
west side. In a north partition the mirror turns this round, so its banks 0
and 2 lie on the side of the horizontal channel and banks 1 and 3 along the
north margin, every one with its pin edge still toward the partition's
logic band.

The following table gives each macro's place. Origins are lower-left
corners of the placed outline, in um, with the orientation after them. The
die coordinates are those of the macro's abstract outline of 784.48 x
336.46 um. The macro's GDS reaches 0.225 um beyond that outline on its pin
edge.

===== ===================== ========================= ================== ================== ===============
Macro Partition origin      Macro origin in partition Die lower left     Die upper right    Die orientation
===== ===================== ========================= ================== ================== ===============
0     78.24, 1,007.58 MX    4.80, 600.98 R0           83.04, 1,011.36    867.52, 1,347.82   MX
1     78.24, 1,007.58 MX    4.80, 3.78 MX             83.04, 1,608.56    867.52, 1,945.02   R0
2     78.24, 1,007.58 MX    829.76, 600.98 R0         908.00, 1,011.36   1,692.48, 1,347.82 MX
3     78.24, 1,007.58 MX    829.76, 3.78 MX           908.00, 1,608.56   1,692.48, 1,945.02 R0
4     1,722.24, 1,007.58 MX 4.80, 600.98 R0           1,727.04, 1,011.36 2,511.52, 1,347.82 MX
5     1,722.24, 1,007.58 MX 4.80, 3.78 MX             1,727.04, 1,608.56 2,511.52, 1,945.02 R0
6     1,722.24, 1,007.58 MX 829.76, 600.98 R0         2,552.00, 1,011.36 3,336.48, 1,347.82 MX
7     1,722.24, 1,007.58 MX 829.76, 3.78 MX           2,552.00, 1,608.56 3,336.48, 1,945.02 R0
8     78.24, 41.58 R0       4.80, 600.98 R0           83.04, 642.56      867.52, 979.02     R0
9     78.24, 41.58 R0       4.80, 3.78 MX             83.04, 45.36       867.52, 381.82     MX
10    78.24, 41.58 R0       829.76, 600.98 R0         908.00, 642.56     1,692.48, 979.02   R0
11    78.24, 41.58 R0       829.76, 3.78 MX           908.00, 45.36      1,692.48, 381.82   MX
12    1,722.24, 41.58 R0    4.80, 600.98 R0           1,727.04, 642.56   2,511.52, 979.02   R0
13    1,722.24, 41.58 R0    4.80, 3.78 MX             1,727.04, 45.36    2,511.52, 381.82   MX
14    1,722.24, 41.58 R0    829.76, 600.98 R0         2,552.00, 642.56   3,336.48, 979.02   R0
15    1,722.24, 41.58 R0    829.76, 3.78 MX           2,552.00, 45.36    3,336.48, 381.82   MX
===== ===================== ========================= ================== ================== ===============

5. Generated tables
===================

The tables of sections 3.1 and 4 are generated, not written by hand. The
following command prints both from the final DEFs of the two levels, the
macro's LEF in the build's copy of the kit and the final netlists, and
fails when a partition or a macro is missing from any of them.

.. code-block:: text

   python3 scripts/bank_map.py --top-def build/trm_top/final/trm_top.def \
       --part-def build/trm_part/final/trm_part.def \
       --macro-lef build/kit/ihp-sg13g2/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef \
       --top-netlist build/trm_top/final/trm_top.v \
       --part-netlist build/trm_part/final/trm_part.v

The tables above were generated from the final layouts of release 1.0
(runs part-16 and top-26), and the command gives the same tables on them
line for line. They agree with the derivation of the Elver-TRM
Specification, section 7.3. The die coordinates were also compared with the
macro references in the top's merged GDS of run top-18, whose floorplan
settings are those of the release.
