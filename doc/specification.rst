=========================
Farnham-DFE Specification
=========================

1  Design
=========

Farnham-DFE is the soft-decision decision-feedback equalizer of one 53 Gb/s
PAM4 receive lane. It sits between the FFE and the PCS, takes 25 equalized
7-bit samples in every clk_f cycle (1.0625 GHz, 26.5625 GBd) and delivers 100
decided symbols in every clk_q cycle, each a 2-bit level and a 3-bit
reliability. It is built flat in ASAP7 as one level, ``farnham_dfe``, with 10
SRAM macros and about 117,000 cells at synthesis. The first estimate was
50,000 cells, and no allowed engine count comes near it (section 1.1).

The soft loop cannot be pipelined, so the stream is cut into blocks and each
block is walked by one of N engines at one symbol per clk_h cycle. Pass 1 is
the recursive soft loop. Pass 2 follows it in the same engine and decides each
symbol again with the pass-1 means on both sides, which breaks up error bursts.
The results are put back in line order in two history RAMs and packed for the
PCS. A packet decoder on clk_q loads the taps, slicer levels and noise scale,
and returns statistics of the delivered stream.

The units are listed below with their clocks and a first estimate of size.
Each unit is one module.

=================  ============  ==================================================  ==============
Module             Clock         Function                                            First estimate
=================  ============  ==================================================  ==============
clock_root         clk_f         test clock mux, root clock gates, clk_q_out         50
                                 register, reset synchronizers and sequencer
sample_writer      clk_f         FFE input register, delay line, window selects      3,500
engine_group (8)   clk_f, clk_h  sample RAM, write and flag registers, read          500 each,
                                 scheduler, shadow sets, result register             engines apart
dfe_engine (N)     clk_h         pass 1, pass 2, sample buffer, result collector     650 each
reorder_buffer     clk_f         result write select, two history RAMs, line-order   2,500
                                 read
gearbox            clk_f, clk_q  4 x 25 to 100 symbols, fill counter, PCS output     1,500
                                 register
packet_decoder     clk_q         configuration channel, registers, set derivation    1,200
link_statistics    clk_f         level, reliability and burst counts                 800
=================  ============  ==================================================  ==============

The size by unit at synthesis is given below. It is counted from the
synthesized netlist of run V02 (commit 83359dc) by ``scripts/unit_cells.py``,
which generates this table. The netlist is flat and most logic cells lose
their hierarchical names, so a cell is counted with the unit whose registers
and macro pins it feeds, or with the unit that drives it where its loads lie
in several units. Top-level cells are those whose loads and drivers both lie
in several units. The sample RAMs are counted in the engine groups and the
history RAMs in the reorder buffer.

=============================  =========  =======  ==========
Unit                           Instances  Cells    Flip-flops
=============================  =========  =======  ==========
dfe_engine, mean of one        1          1,558    304
dfe_engine, all                54         84,142   16,416
engine_group, engines apart    8          20,044   5,457
sample_writer                  1          3,488    1,373
reorder_buffer                 1          1,968    90
gearbox                        1          2,855    1,138
packet_decoder                 1          1,719    288
link_statistics                1          3,195    516
clock_root                     1          133      35
Top level                      -          213      0
Total                                     117,757  25,313
=============================  =========  =======  ==========

An engine holds 1,518 to 1,604 cells. A group of seven engines holds about
2,610 cells of its own and a group of six about 2,200, so each engine also
adds about 410 cells to its group. Together they give the 1,930 cells that
one engine adds between the syntheses at N = 54 and N = 56 (run S01).

SRAMs, clock gates, clock muxes, clock buffers and synchronizers are
instantiated only inside their own wrapper modules. The RAM wrappers use
behavioural models written from the Liberty pins of each macro, with a plain
overwrite. The kit's Verilog for these macros ORs each write into the old word
and models the 128x64 register file with one clock and one address, so it is
not used.

1.1  Values set at the first synthesis
--------------------------------------

One engine is synthesized alone first to check its estimate. N and the die are
then fixed from the first full synthesis. The values below are recorded here
and nowhere else, and the right-hand column is filled at that point.

=======================================  ===================================  ======================================
Quantity                                 Plan or estimate                     Set value
=======================================  ===================================  ======================================
ENGINES (N)                              56, allowed 54, 55, 56, 59 to 64     54 (run S01)
Cells                                    50,000 (first estimate)              about 117,000 (117,427, run P04)
Flip-flops                               at least 16,000                      25,318 (run P04)
Cell area after scan swap, plus 7 %      about 12,000 um2 (plus 12 %)         16,181 um2 synthesized (run P04)
Die width x height                       about 228 x 152 um (estimate)        271.35 x 180.90 um (from run V03)
Scan chain length, longest               about 1,000                          1,804 (run P04)
=======================================  ===================================  ======================================

2  Block schedule
=================

Clock edges are counted in clk_f edges n from the release of the last reset
(n = 0). The clock phase is ph = n mod 4. clk_h rises at every even n and
clk_q at every n divisible by 4, edge-aligned with clk_f. Line positions p
count symbols from the first one after the release. Input word t holds
positions 25t to 25t+24 and is sampled at edge t+1.

A block is 75 new symbols and 6 warm-up symbols. Block b covers positions
75b-6 to 75b+74, and block symbol i (0 to 80) is position 75b-6+i. Samples at
negative positions are taken as zero. 75 new symbols are exactly three input
words and 81 samples are exactly nine 9-sample RAM words, so every block
starts at sample 0 of an input word and the write pattern repeats with every
block. A block of 64 would start on a different sample each time, and the
writer would need a 25-way rotator on 175 bits.

Block b goes to engine e = b mod N, engine e belongs to group g = e mod 8, and
its index in the group is l = e div 8. Block b starts at clk_f edge
S(b) = 3b + 24 + (b mod 2), which is always a clk_h edge and does not depend on
N. Pass 1 processes block symbol i in the clk_h cycle that begins at edge
S(b)+2i.

Blocks arrive every 3 clk_f (1.5 clk_h), so an engine gets a block every 1.5N
clk_h on average. Two blocks on one engine start 3N clk_f apart for even N and
3N-1 or 3N+1 apart for odd N. Pass 1 of a block takes 81 clk_h. The table
below gives these figures for every allowed N.

====  =============  ===============  ============  =========  =====  ============
N     Engine period  Start spacing    Spare clk_h   Engines    Slots  Sample words
      (clk_h)        on one engine    per block     per group         used
                     (clk_f)          (minimum)                       (largest group)
====  =============  ===============  ============  =========  =====  ============
54    81             162              0             6 or 7     2      126
55    82.5           164 or 166       1             6 or 7     2      126
56    84             168              3             7          2      126
59    88.5           176 or 178       7             7 or 8     1      72
60    90             180              9             7 or 8     1      72
61    91.5           182 or 184       10            7 or 8     1      72
62    93             186              12            7 or 8     1      72
63    94.5           188 or 190       13            7 or 8     1      72
64    96             192              15            8          1      72
====  =============  ===============  ============  =========  =====  ============

The warm-up costs 6/81 = 7.4 % of the engine time. N = 54 is the count with
no spare cycle, and it works because an engine starts its next block on the
edge after its last pass-1 symbol, with no bubble. Pass 2 ends one clk_h after
pass 1 (section 4.4), so one spare cycle fewer remains after pass 2 (2 at
N = 56), and at N = 54 the last pass-2 symbol of a block falls in the first
cycle of the engine's next block.

2.1  Write-port occupancy
-------------------------

Each group's sample RAM has one write port. The nine words of a block are
written in nine consecutive clk_f cycles (section 3.1) while blocks arrive 3
clk_f apart, so a block shares its write cycles with the two blocks after it.
Any three consecutive blocks must therefore go to three different groups.
Within an engine period consecutive blocks go to consecutive engines, which
lie in different groups. Across the wrap from engine N-1 to engine 0 the
blocks go to groups (N-2) mod 8, (N-1) mod 8, 0 and 1, and a group repeats
within three blocks exactly when N mod 8 is 1 or 2. N = 57 and N = 58 are
therefore not allowed, and the RTL stops elaboration for any N other than 54,
55, 56 and 59 to 64. In steady state three of the eight write ports are busy
in every clk_f cycle, so each port is busy 3/8 of the time.

3  Sample path
==============

3.1  Writer
-----------

The writer registers every FFE word and keeps it in a delay line that holds
the newest word and six older ones (7 x 175 = 1,225 flip-flops). Input word t
is in stage 0 during cycle t+1, and stages 1 to 6 hold words t-1 to t-6.

RAM word w (0 to 8) of block b holds block symbols 9w to 9w+8. It is selected
in the cycle in which the newest word is 3b+w, and then starts 16w+6 samples
before the newest word's first sample, so no fixed tap serves two words of a
block. When the newest word is 3b+r (r = 0, 1, 2), three blocks are open:
block b at word r, block b-1 at word r+3 and block b-2 at word r+6. Three
shared 63-bit window selects, each 3:1 and switched by r, therefore cover
every word, as listed below. Word 8 reaches 134 samples back, which lies in
stage 6.

======  =========  ==================================
Window  RAM words  Offset before the newest word
                   (samples, for r = 0, 1, 2)
======  =========  ==================================
A       0, 1, 2    6, 22, 38
B       3, 4, 5    54, 70, 86
C       6, 7, 8    102, 118, 134
======  =========  ==================================

Word w of block b is selected in cycle 3b+w+1, registered in the window
registers at edge 3b+w+2, taken by its group's write register at edge 3b+w+3
and written at write-clock edge E(b, w) = 3b+w+4. Each group's write port thus takes window A, then B, then C, for three clk_f
each.

3.2  Sample RAM layout
----------------------

Each group has one ``fakeregfile_128x64`` with write clock clk_f and read
clock clk_h. A RAM word holds 9 samples, sample k at bits [7k+6:7k] with k = 0
the earliest. Bit 63 is written 0 and the write mask is all ones. Each engine
owns SLOTS block slots of 9 words each, where SLOTS is 2 when no group has more
than 7 engines (N up to 56) and 1 otherwise. Block b uses slot
s(b) = (b div N) mod SLOTS, and its word w is at address
(l x SLOTS + s(b)) x 9 + w. A group therefore uses 7 x 2 x 9 = 126 of the 128 words at N up to 56 and
8 x 9 = 72 words above it.

A slot is written again by the engine's block SLOTS x N blocks later. With one
slot, word w of block b+N is written 3N - 17w - 17 clk_f after the latest read
of word w of block b (section 3.3), which is at least 24 clk_f at N = 59 and
w = 8. With two slots the margin is at least 171 clk_f.

3.3  Read schedule
------------------

An engine's sample buffer holds a current word, which it is consuming, and a
next word (126 flip-flops). Word w of block b becomes current at edge
X = S(b) + 18w. The engine raises its request for that word at edge X-20 and
holds it until it is granted. The group's read port grants one request per
clk_h, round robin over the group's engines. The RAM captures the granted
address at the next clk_h edge, and the next-word register loads the read data
at the clk_h edge after that. A request waits behind at most 7 others, so the
address is captured between edges X-18 and X-4, and the word is in the next
register by edge X-2. The next register is free from edge X-18, when the
previous word moves to current, and the earliest load is at X-16. When two
engines request in the same clk_h, the grant order decides only which of them
waits, and since every load lands in its window the order is free at the
ports.

An engine reads one word every 9 clk_h, so a read port with E engines is busy
9E/(1.5N) of the time, at most 81 % (8 engines at N = 59).

3.4  Write-to-read separation
-----------------------------

The earliest read of word w of block b is at edge S(b)+18w-18 and its write at
E(b, w), so the separation is 17w + 2 + (b mod 2) clk_f. It is at least 2 clk_f
(one clk_h), for word 0 of an even block. That case sets the
offset 24 in S(b). A read therefore never meets the write of its own word. The
RTL asserts in simulation that no read captures an address written less than
2 clk_f before, and that every next register is loaded by edge X-2. The outcome
of a read during a write is stated in the Farnham-DFE Interface, section 7.

4  Engine
=========

4.1  Number format
------------------

All engine quantities are in half-sample units (hu). A sample y (7-bit signed)
enters as y2 = 2y (8-bit signed). The taps H1 and HM1 are in units of 1/32, the
slicer levels L0 to L3 in sample units and the soft width W in hu. The
registers that hold them are listed in the Farnham-DFE Interface, section 5.

4.2  Configuration set
----------------------

The packet decoder derives a set from the registers at every APPLY. The level
values are A_i = 2L_i (i = 0 to 3) and the decision thresholds are
c_i = L_i + L_(i+1) (i = 0 to 2), both 8-bit signed in hu. The seven mean codes
q = 0 to 6 stand for M[2i] = A_i and M[2i+1] = c_i. The pass-1 thresholds are
T[2i] = c_i - W and T[2i+1] = c_i + W (9-bit signed). The tap tables are::

    P[q] = sat8((H1 x M[q] + 16) >>> 5)
    Q[q] = sat8((HM1 x M[q] + 16) >>> 5)

where >>> is an arithmetic shift (floor) and sat8 clamps to -128 to 127.

A set holds T[0..5], P[0..6], Q[0..6], c[0..2] and the reliability shift RS,
193 bits packed from the least significant bit in that order with 9, 8, 8, 8
and 3 bits per field. The set derived from the reset values is given below. It
is also the reset value of every shadow set.

=======  =====  =====  =====  =====  =====  =====  =====
q        0      1      2      3      4      5      6
=======  =====  =====  =====  =====  =====  =====  =====
M[q]     -96    -64    -32    0      32     64     96
P[q]     -24    -16    -8     0      8      16     24
Q[q]     -6     -4     -2     0      2      4      6
=======  =====  =====  =====  =====  =====  =====  =====

With the reset values T is (-72, -56, -8, 8, 56, 72), c is (-64, 0, 64) and
RS is 2.

4.3  Pass 1
-----------

Pass 1 replaces the posterior mean of a symbol by one of seven values. Where z
lies clearly on one level the mean is that level, A_i. Where z lies within W
of the threshold between two levels, both are about equally likely and the
mean is their midpoint, c_i. The number of thresholds below z selects the
code, and the tap term is read from P, so the loop holds no multiplier. For
block symbol i::

    z(0) = y2(0)
    z(i) = y2(i) - P[q(i-1)]                       i = 1 to 80, 9-bit signed
    q(i) = number of j in 0..5 with z(i) > T[j]    3 bits

The mean is reset at the first warm-up symbol. The path from q(i-1) to q(i)
closes in one clk_h cycle (section 9).

4.4  Pass 2
-----------

Pass 2 is not recursive. For block symbol i = 5 to 79 (positions 75b-1 to
75b+73)::

    r(i)     = y2(i) - P[q(i-1)] - Q[q(i+1)]       10-bit signed
    d(i)     = number of k in 0..2 with r(i) > c_k
    delta(i) = min over k of |r(i) - c_k|          at most 510
    rel(i)   = min(7, delta(i) >> RS)

The result symbol carries d in bits [1:0] and the reliability in bits [4:2].
Position 75b-1 uses a warm-up mean, and position 75b+74 is decided by the next
block as its symbol 5.

Pass 2 of symbol i is registered at edge S(b)+2i+6, one clk_h after q(i+1). It
works from its own copies of y2, of the mean codes and of its block's set,
because at N = 54 its last symbol is decided in the first clk_h cycle of the
engine's next block. The whole block, pass 1 and pass 2, uses one set.

4.5  Valid flags
----------------

A word with ffe_valid low is processed like any other. Result word j (section
5.1) is valid only if input words j-1 and j were both valid::

    v_res(j) = v(j-1) and v(j)

where v(t) is ffe_valid of input word t. Input before the release counts as
invalid (v(-1) = 0). A low input word j therefore invalidates exactly result
words j and j+1. The flags are carried per input word in each group's flag
registers, outside the sample RAMs, four per block ({v(3b+2), v(3b+1), v(3b),
v(3b-1)}) sent with the write of word 8 of block b. Note that the pass-1 mean
carries some effect of an invalid word into later words of its block, and
those words are not flagged.

5  Results and delivery
=======================

5.1  Result words
-----------------

Result word j is the 25 pass-2 results at positions 25j-1 to 25j+23, with
position 25j-1 in bits [4:0]. Block b produces words 3b+u (u = 0, 1, 2) from
its symbols 5+25u to 29+25u. The engine's collector (125 flip-flops) holds word
3b+u complete after edge S(b)+64+50u, and the group's result register loads it
at edge G(3b+u) = S(b)+66+50u. In steady state exactly two words complete at every clk_h edge, for any N, and
a group's result register is loaded at most once per clk_h.

5.2  History RAMs
-----------------

The two history RAMs are ``fakeram_256x128`` on clk_f, single port. Word j is
stored in bank B(j) = (0, 0, 1, 1, 0, 1)[j mod 6] (bank 0 is RAM A, bank 1 is
RAM B) at address j mod 256, with the symbols in
bits [124:0], v_res(j) in bit 125 and zero in bits [127:126]. Of the two words
that complete at clk_h edge n, the lower is written at edge n+1 and the higher
at n+2, straight from the group result registers, so exactly one word is
written in every clk_f cycle. Word j is read (address captured) at edge
R(j) = j+191, one word per clk_f in line order.

The write pattern follows the block pattern, which repeats every two blocks
(six words, six clk_f) whatever N is. Put x = n - 90 for a clk_h edge n. If
x mod 6 is 0, the words written at n+1 and n+2 are x-50 and x. If it is 2 they
are x-99 and x-49, and if it is 4 they are x-98 and x-1. With R(j) = j + 191,
every clk_f edge then writes one bank and reads the other, as the table below
shows.

===========  ==============  ====  ============  ====
Edge mod 6   Word written    Bank  Word read     Bank
             (j mod 6)             (j mod 6)
===========  ==============  ====  ============  ====
1            4               0     2             1
2            0               0     3             1
3            5               1     4             0
4            1               0     5             1
5            2               1     0             0
0            3               1     1             0
===========  ==============  ====  ============  ====

The latest write is at j+190 (word x-99 at n+1), so 191 is the earliest read
offset, and with it a bank rule of period 6 exists. With a read three clk_f
later none exists. A word lives 1, 2, 50, 51, 98, 99 or 100 clk_f between its
write and its read. An address is written again in the same bank no sooner
than 256 words later, at least 156 clk_f after the last read of the old word.
The RTL asserts in every cycle that the write and the read use different RAMs.

5.3  Gearbox and fill
---------------------

The read data of word j is registered at edge j+192 into gearbox slot j mod 4.
PCS word k is result words 4k to 4k+3, positions 100k-1 to 100k+98, with
position 100k-1 as symbol 0. It is loaded into the PCS output register at clk_q
edge n = 4k+196, together with its valid flag::

    pcs_valid(k) = v_res(4k) and v_res(4k+1) and v_res(4k+2) and v_res(4k+3)
                   and fill_done

The history RAMs hold stale words after every release, because no reset clears
them. A fill counter on clk_q therefore holds pcs_valid low for every PCS word
presented before n = 196 (the 49 clk_q edges 0 to 192). PCS word 0 is always
invalid because v(-1) = 0, so the first PCS word that can be valid is word 1,
presented at n = 200.

6  Rates and latency
====================

The block takes 25 samples in every clk_f cycle and delivers 100 symbols in
every clk_q cycle, 25 per clk_f, with no stall at every allowed N. The
testbench's sustained workload measures this as symbols_per_clk_f, which must
be 25.0.

The path of one block through the schedule is listed below, in clk_f edges
from the release.

==============================================  ==========================
Step                                            Edge
==============================================  ==========================
Last input word of block b (3b+2) sampled       3b+3
Word 8 of block b written to the sample RAM     3b+12
Block b starts                                  S(b) = 3b+24+(b mod 2)
Result word 3b+u in its group result register   S(b)+66+50u
Result word j written to a history RAM          G(j)+1 or G(j)+2, at most j+190
Result word j read                              j+191
Result word j in gearbox slot j mod 4           j+192
PCS word k in the PCS output register           4k+196
PCS word k taken by the PCS                     4k+200
==============================================  ==========================

A sample at position p is sampled at edge floor(p/25)+1 and presented to the
PCS at edge 4 floor((p+1)/100) + 196, which is 192 to 196 clk_f later (180.7 to
184.5 ns), depending on its place in the PCS word.

7  Configuration sets
=====================

Each group holds two shadow sets on clk_h, an active set and a spare set, and
a set selection for each of its engines. Only the packet decoder's clk_q
registers drive the 193-bit set bus, and each group samples it on clk_h, so no
clk_q register fans out to the engines and every clk_q to clk_h path is one
register to one register.

An APPLY command accepted at clk_q edge m runs as listed below. H is the
hold-off in clk_q cycles, H = ceil((3N + 8)/4).

=======================================================  ============================
Event                                                    Edge
=======================================================  ============================
APPLY accepted, STATUS[0] rises                          m
Set derived, cfg_in_ready low                            from m, high again from m+64
Set and load toggle registered                           m+64
Groups load the spare set, every engine marked pending   m+66
First block on the new set                               first b with S(b) >= m+68
Every engine switched, STATUS[0] falls                   m+64+4H
=======================================================  ============================

The next command word can be accepted at m+68 at the earliest. H is 43 at
N = 54, 44 at 55 and 56, 47 at 59 and 60, 48 at 61, 49 at 62 and 50 at 63
and 64. Every engine starts a block within 3N+1 clk_f of edge m+66,
so every engine has switched by m+67+3N, and the hold-off ends no earlier than
m+72+3N. Only then does the former active set become the spare set that the
next APPLY may load. An engine takes the newest set at its next block start,
where the mean is reset anyway, so the change appears at one block boundary
in line order. The first block on the new set, b*, starts the new set at line
position 75b*-1. A block that starts at m+66 keeps the old set.

An APPLY accepted during the hold-off waits with cfg_in_ready low and starts
when the hold-off ends, at edge m1+64+4H (m1 is the first APPLY's edge), which
then serves as its m. Other commands run normally during the hold-off.

The sets belong to the configuration. dp_rst_n leaves them alone, resets every
engine's selection to the newest set, and does not stop an APPLY from loading
them. rst_n resets both sets to the set derived from the reset values. The
reliability threshold RT is not part of a set. It is used by the statistics
directly and takes effect without an APPLY.

8  Clocks and modes
===================

8.1  Clock root
---------------

All clocks come from the clk_f pin. The clocks are listed below with their
uncertainties for setup and hold.

=========  ======================================  ===========  ===============
Clock      Source                                  Period (ps)  Setup/hold (ps)
=========  ======================================  ===========  ===============
clk_f      port clk_f, west edge                   941.18       28 / 8
clk_h      clk_f gated at every second edge        1,882.35     56 / 8
clk_q      clk_f gated at every fourth edge        3,764.71     113 / 8
clk_q_out  divide-by-4 register, east edge         3,764.71     113 / 8
test_clk   port test_clk, shift mode only          10,000       300 / 8
=========  ======================================  ===========  ===============

The clk_f pin enters one test clock mux, which selects test_clk when test_mode
is high. Behind the mux three clock gates of one cell (ICGx4_ASAP7_75t_L) form
the roots of clk_f, clk_h and clk_q, so that the three domains leave the root
at the same delay. A gate samples its enable while clk_f is low, so an enable
that is high in cycle c passes the clk_f pulse that begins at edge c+1. The
clk_f gate is enabled whenever test_mode is low. The clk_h gate is enabled
when the next phase is 0 or 2 and the clk_q gate when it is 0, so clk_h rises
at the edges at which ph becomes 0 or 2 and clk_q at the edges at which ph
becomes 0. Both are high for the first half of a clk_f period. In constraint
terms clk_h has the edges 1, 2 and 5 of clk_f and clk_q the edges 1, 2 and 9,
each defined at its gate output.

The cells of the root are listed below. Names are those of the flat netlist.

==============================  =================  ==================================
Instance                        Cell               Function
==============================  =================  ==================================
u_clock_root.u_test_mux         INVx2, AO22x2      clk_f, or test_clk in shift mode
u_clock_root.u_clk_f_gate       ICGx4              clk_f root, open unless test_mode
u_clock_root.u_clk_h_gate       ICGx4              clk_h root, open where ph becomes 0
                                                   or 2
u_clock_root.u_clk_q_gate       ICGx4              clk_q root, open where ph becomes 0
u_clock_root.clk_q_out_divided  flip-flop          high in ph 0 and 1
u_clock_root.u_clk_q_out_mux    INVx2, AO22x2      clk_q_out, or test_clk in shift
                                                   mode
u_clk_q_out_buffer              BUFx4              clk_q_out port driver
==============================  =================  ==================================

The test mux, the three gates and the clk_q_out register are placed together
beside the clk_f pin. The register is clocked by the clk_f gate output there,
ahead of the clk_f tree, and gives clk_q_out a 50 % duty with clk_q's rising
edges. clk_q_out is defined at its port as a generated clock of clk_f with the
edges 1, 5 and 9. Its delay counts only in the PCS output budget, which is
referenced to the clk_q_out pin. Every other register of the clock root (the
reset synchronizers, the sequencer and ph) is a sink of the clk_f tree like
any other register, so no output of the root needs a delay line.

The gate enables are decoded from the sequencer's registers, which sit about
330 ps down the clk_f tree, while the gates take clk_f at the root. Of the
941 ps period, the 28 ps of uncertainty, the tree latency and the gate's
setup time (about 40 ps at SS) leave about 540 ps for the clock-to-output
delay, the decode and the wire back to the root. The placer draws the
sequencer towards the unit reset registers that it drives, so the placement
stage moves its registers and their input logic beside the root cells after
global placement, and the decode stays within a few um of the gates. On the synthesized netlist
with ideal clocks the clk_q enable arrives 317 ps and the clk_h enable 285 ps
after the launching edge at SS, most of it in the long rst_n detection.

This root replaces the divider registers of the first pass. A divider
register put its clock-to-output delay (about 70 ps at SS) between clk_f and
the divided clocks, so the mean latencies could not be brought within 40 ps
without taking clk_f past its 350 ps insertion limit. The first trees reached
780, 746 and 731 ps of insertion at SS against 350, 420 and 420 ps (runs C01
to C06 and V01), and the root's registers, clocked at the pin, needed delay
lines of ten HB4 cells on 20 outputs, which cost 460 ps of setup at sign-off
(run V01).

8.2  Trees
----------

8.2.1  Structure
~~~~~~~~~~~~~~~~

Each domain is distributed the same way from its root gate to its sinks: a
trunk to the centre of the core, an H-tree of two levels that ends in eight
tap points, one level of cells placed at the centre of their sinks, and a
local tree of two buffers below each of those cells. Every level is placed
by script, the trunk, the H-tree and the tap buffers at the points computed
below, and they are the same for the three domains,
so that clk_f, clk_h and clk_q see the same wire length and the same number
of cells from the root to any sink. The levels are listed below.

==========  ===========================  ==================================  ========================================
Level       Cells (each domain)          Placed at                           Drives
==========  ===========================  ==================================  ========================================
Root        test mux AO22x2, root gate   beside the clk_f pin                its domain's trunk
            ICGx4
Trunk       2 BUFx12f                    at the root gate, and 87 um along   87 um each, east on M6 along the root's
                                         the trunk                           row to x = 135.7 um, then north on M7
H-tree 1    1 BUFx12f for each side      core centre (135.7, 90.5) um        66.8 um east or west on M6
H-tree 2    1 BUFx12f for every 4 tap    (68.9, 90.5) and (202.4, 90.5) um   44.1 um north or south on M7, then 33.4
            buffers of one tap, at the                                       um east or west on M6, to its tap
            end of level 1 on its side
Tap         1 BUFx16f for every group    centre of its group, reached from   a group of at most 6 gate-level cells of
            of gate-level cells          the tap point x = 35.5, 102.3,      its region, within 30 um
                                         169.1, 235.8 um, y = 46.3, 134.6
Gate level  ICGx1 (functional gates),    centre of its own sinks             one local tree, or one RAM clock pin
            BUFx2 (ungated groups and
            RAM pins)
Local root  1 BUFx12f                    beside its gate-level cell          the leaf buffers of one local tree
Leaf        1 BUFx12f for every 30       centre of its sinks                 registers, at most 30 within 20 um
            sinks
==========  ===========================  ==================================  ========================================

The eight tap points split the core into regions of 66.8 x 88.3 um, four
columns by two rows. None falls on a macro. The taps of the south row
(y = 46.3 um) lie above the south sample RAMs, which end at 35.8 um, and
1.2 um below the history RAMs, which start at 47.5 um. Those of the north row
(y = 134.6 um) lie between the history RAMs, which end at 131.5 um, and the
north sample RAMs, which start at 144.7 um. The west, south tap point lies
0.1 um inside the keep-out. No cell stands there, because a tap point only
sets where the level-2 branch ends and every tap buffer stands at the centre
of its own group. A domain keeps the taps whose region holds at least 64 of
its sinks, and a gate-level cell in another region joins the nearest tap kept.
A branch of the H-tree that leads to no kept tap is left out, so clk_q keeps
three taps (east south, east north and centre-west north in run C12). The tree
cells of each domain stand side by side at each point, and the trunks run on
adjacent tracks.

Every register and RAM clock pin of a domain lies below exactly one
gate-level cell. A functional clock gate is one such cell. The sinks that no
functional gate serves are split by tap region and then halved along the
longer side of their bounding box until no group holds more than 64, about
the size of a functional gate's group, and no group is longer than 40 um. A
group of a few registers left by the length rule stays a group of its own,
because an outlier merged into the nearest group stretched that group's
local tree (run C11). Each group gets a BUFx2 at its centre. At the real
load (a local root buffer) and
with the tap's slew after 20 to 60 um of wire, the path from a BUFx2 to its
registers is 1.5 to 3 ps faster than the path from an ICGx1 at SS and within
1 ps at FF, so gated and ungated sinks see the same depth. BUFx4 is 5 to 10
ps slower than ICGx1 there. Each RAM clock pin gets a BUFx2 at the gate
level and a BUFx12f beside the pin in place of a local tree, because one pin
is 25 fF. The clock root's registers other than the clk_q_out
register form an ungated group of their own below the tap beside the root.

The local trees are built by script and not by the tree builder, so that
every register lies exactly two buffers below its gate-level cell. The root
buffer stands beside its gate-level cell, so the ICGx1 or BUFx2 drives only a
few micrometres of wire. The sinks of the cell are split along the longer
side of their box into one share for every 30, and a share longer than 20 um
is split again. Each share gets a leaf buffer at its centre. The tree builder
ends its own H-tree at 15 sinks a leaf whatever cluster size it is given, so
it made a third level below the 45 gates of 125 to 204 registers, and it
placed a group's root up to 30 um from the BUFx2 above it (run C11). The
tree stage fails if any sink lies at another depth. The buffers of the
trunk, the H-tree, the taps and the local trees are SLVT cells. The test mux,
the root gates, the functional gates and the matching BUFx2 are LVT, as the
RTL has them. With LVT buffers throughout, the same structure reaches the
farthest clk_f register in 373 ps at SS (``scripts/latency_budget.tcl``
with BUFFER_VT=L), over the 350 ps limit. The SLVT
clock buffers are 1,748 cells in run C12 (393 local roots and 1,221
leaves), 1.4 % of the block against the 28 % limit. The flow keeps every
other SLVT cell out of repair.

The sink distribution below was measured on the stitched placement of the
netlist before the root was rewritten. Each entry gives sinks and gate-level
cells in one tap region.

==============  =============  =============  =============
Tap region      clk_f          clk_h          clk_q
==============  =============  =============  =============
West, south     136 / 4        1,007 / 20     -
West, north     1,312 / 22     1,953 / 31     -
Centre-west, S  170 / 4        2,802 / 62     -
Centre-west, N  93 / 4         2,764 / 43     -
Centre-east, S  277 / 6        4,688 / 74     -
Centre-east, N  353 / 8        5,246 / 91     278 / 21
East, south     415 / 8        929 / 26       260 / 5
East, north     899 / 12       1,492 / 40     258 / 5
All             3,655 / 68     20,881 / 387   796 / 31
==============  =============  =============  =============

Each tap buffer of a region serves a group of at most 6 of its gate-level
cells that lie within 30 um of each other, cut by location, and stands at the
centre of its group. The level-2 net runs from the tap point to the tap
buffers. The global router gives a net that drives a clock gate the signal
layers, while a net that reaches only buffers stays on M6 and M7, so the long
run from the tap point is kept on the tap buffers' inputs. With the tap
buffers at the tap point and their cells cut as sectors around it, the route
of run V04 chained cells 28 um apart behind one buffer on the lower layers
and gave 66 ps of slew at TT at the far clock gates. Eight cells spread over
73 um took 50 ps in run C11. In run C12 clk_h had 49 tap
buffers on 15 level-2 buffers, clk_f 21 on 9 and clk_q 7 on 3.

8.2.2  Wire and repeater spacing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's layer RC gives M6 11.9 ohm/um and 0.176 fF/um, and M7 12.5 ohm/um
and 0.147 fF/um, at the minimum width of 0.032 um. The extraction rules of
sign-off give the same resistance, and at the clock rule's double spacing
about 0.13 fF/um on either layer. The kit's default clock wire estimate is
51.4 ohm/um, four times M6's, and would put the farthest clk_f register at
about 475 ps. The tree stage therefore sets the clock wire RC to M6's
explicitly, for every clock net, leaves included, because the estimate has
one clock wire RC only. That is 1 to 2 ps optimistic on a leaf stage, whose
nets route on the lower layers. Global routing holds the clock nets that
drive no register (trunk, H-tree, tap and local root nets) to M6 and M7.
The delay of one BUFx12f stage on M6 into the next BUFx12f, from the SS
Liberty, is listed below.

=============  ==============  ==========  ================
Spacing (um)   Stage (ps)      ps per um   Slew at end (ps)
=============  ==============  ==========  ================
40             24.2            0.61        18
60             29.2            0.49        26
100            40.5            0.41        46
150            57.6            0.38        81
=============  ==============  ==========  ================

Beyond 100 um the delay per um gains little and the slew grows fast, so the
trunk is cut into equal stages of at most 92 um, two of about 87 um on the
current die. BUFx16f and BUFx24 have the same input capacitance as BUFx12f and
more intrinsic delay, and are slower on these lengths (42.2 and 46.2 ps at
100 um), so they drive only the branched levels, where the load is larger.

8.2.3  Latency budget
~~~~~~~~~~~~~~~~~~~~~

The latency of the farthest register is derived stage by stage below by
``scripts/latency_budget.tcl``, from the SS and FF Liberty with the wire RC
of section 8.2.2, for the die of 666 rows (276.21 x 184.14 um) that the
floorplan sizes with the spare islands for 8 % of growth (run V12). The script builds the path as a netlist in which every
stage drives its real fanout through a distributed RC, with the clock rule's
0.13 fF/um on the root, trunk and H-tree nets and M6 at the kit's RC on the
others. The farthest register lies at a corner of its tap region. Its tap
buffer stands at the corner less half the tap span, 127 um of wire from its
level-2 buffer, and drives a full group of 6 gate-level cells over 30 um.
Its gate has the largest local tree found on a late clk_f path, that of the
gearbox slot 3 gate in run V04 (9 leaves, the farthest 65.7 um from the
local root), and level 1 drives 7 level-2 buffers, as on clk_f's larger side
in run V04. Figures are from the clk_f pin, late, without OCV derates. The
last column gives the same stages of the latest clk_f register in run V04
(``u_gearbox.slots[3].word[125]_reg``, in the east, south region below a
gate of the east, north tap), measured on the routed design with extracted
parasitics by ``scripts/latency_paths.tcl``. Its tap buffer stands 85.6 um
from its level-2 buffer and 5.2 um from the gate.

==============================================  ========  ========  ============  ============
Stage                                           SS (ps)   FF (ps)   Sum, SS (ps)  Run V04, SS
==============================================  ========  ========  ============  ============
clk_f pin through the test mux                  43        24        43            41.9
Root gate ICGx4                                 30        16        73            30.0
Trunk buffer 1, 88.9 um of M6                   25        18        98            26.3
Trunk buffer 2, 44.5 um of M6 and 44.4 of M7    30        22        128           30.4
H-tree 1, 68.0 um east or west                  36        29        164           35.6
H-tree 2, 74.9 um of M7 and 53.0 of M6          44        35        207           40.7
Tap, 30 um to the gate                          32        22        239           26.5
Gate level, ICGx1 or BUFx2                      28        15        267           26.5
Local root buffer, 9 leaves over 65.7 um        38        27        305           40.3
Leaf buffer, 30 registers over 20 um            28        18        333           21.5
==============================================  ========  ========  ============  ============

The farthest clk_f register is thus at 333 ps at SS and 225 ps at FF, and run
V04 reached 319.7 ps and 217.8 ps. The second trunk buffer drives both level-1
buffers. In clk_h each level-1 buffer drives 11 level-2 buffers, which the
script times at 43 ps with all 11 inputs at one point, and the farthest clk_h
register comes to 342 ps. In run V04 the same stage took 52.8 ps, with 105 ps
of slew at the level-2 inputs, and the latest clk_h register (a sample
register of engine 4 in group 5) came to 349.9 ps. A RAM clock pin is two
cells below its tap and not three, and below the farthest tap it comes to
293 ps at SS and 196 ps at FF. RAM pin figures are estimates, because the
pin's load comes from the RAM's typical-only view. In run V04 the clk_f RAM
pins come to 274.2 to 279.3 ps and the earliest clk_f register to 280.5 ps, so
the RAM pins set clk_f's earliest sink and add 6.3 ps to its skew. They get no
extra cell, because one would take about 25 ps from the hold slack at every
RAM input. The history RAM pins lie 18 um and 23 um from the east, north tap
point and are not the latest sinks.

The script also times, in each domain, a register of the mean group (a gate in
the middle of its tap buffer's span, 3 leaves over 20 um) and the nearest
register (the first gate of the tap buffer at the tap point, one leaf). The
planned figures below are the derived ones rounded to 5 ps, except where the
plan keeps a wider margin that the derived figures meet: the latest clk_h and
clk_q sink at SS (derived 342 ps), the earliest sink at FF (derived 185 ps)
and the skews (derived 35 to 40 ps at SS). They are listed with those
of run V04 on the routed design. The derivation takes every branch at its rule
length and so does not give the spread of a routed tree, which is why run
V04's skews exceed the derived ones.

===================================  ========  ========  ============  ============
Figure                               SS        FF        Run V04, SS   Run V04, FF
===================================  ========  ========  ============  ============
Latest clk_f sink                    335 ps    225 ps    319.7 ps      217.8 ps
Latest clk_h and clk_q sink          360 ps    230 ps    349.9 ps      250.1 ps
Earliest sink, any domain            285 ps    175 ps    268.6 ps      176.2 ps
Skew, clk_f and clk_q                45 ps     30 ps     45.5, 29.6    35.1, 22.5
Skew, clk_h                          75 ps     50 ps     59.8 ps       55.3 ps
Target mean sink latency             305 ps    205 ps    298.9 ps      200.8 ps
clk_h mean against clk_f's           +10 ps    +10 ps    +19.2 ps      +16.5 ps
clk_q mean against clk_f's           -15 ps    -10 ps    -20.1 ps      -16.3 ps
===================================  ========  ========  ============  ============

The three domains share one target mean, because their paths have the same
cells and wire lengths. They differ in the load on the level-1 buffers, which
drive 11 level-2 buffers in clk_h, 7 in clk_f and 2 in clk_q (run V04), and in
the size of the local trees, which are smallest in clk_q. A measured mean more
than 25 ps from clk_f's is matched by one step, either the domain's tap
buffers one drive size up or down, or one BUFx12f after its root gate.
Matching never uses a chain of cells.

8.2.4  Routing
~~~~~~~~~~~~~~

The trunks run east-west on M6 and north-south on M7, and so do the H-tree
branches, since M7 is vertical in the kit. Every net from a root gate to the
taps carries the clock rule (double spacing on M4 to M7) and is held to M6 and
M7 in global routing. M6 carries a supply strap 0.288 um wide every 2.7 um
and M7 one 0.544 um wide every 10.88 um (section 10.5). The clock wires take
the tracks between them, about 35 free M6 tracks in each 2.7 um and 161 free
M7 tracks in each 10.88 um. The H-tree branches in the east pass south and
north of the history RAMs, clear of the RAM crossings on M6, and the
level 1 branch ends at x = 202.4 um, west of them. Global routing holds
every clock net that drives no register to M6 and M7, the tap nets and the
local root nets included, and the leaf nets route on M2 to M7 with
the signals.

8.2.5  Measurement
~~~~~~~~~~~~~~~~~~

The trees are measured at the tree stage, on placement parasitics, by the
clock report in one session at SS and one at FF: skew and insertion within
each domain, with RAM clock pins counted, and each divided mean against
clk_f's. A tree that misses any limit of section 9 stops the stage and is not
routed, unless the miss stands in signoff/pending under the clock report's
key. The same report is run again on the routed design with extracted
parasitics.

Scan chains are ordered by gate-level cell. The flip-flops below one
functional gate or one ungated group follow one another in a chain, so chain
neighbours share every level of the tree but the last, and the 5 % OCV acts
only on the leaf buffers between them. Where a chain passes from one group
to the next (566 of 25,276 hops in run C12), the neighbours share the clock
only down to the H-tree, and the skew and OCV there can exceed the 22 ps of
hold that an SDFHx1 gives from Q to SI at FF. Hold repair pads those hops,
with 66 buffers in clk_h on run C12's tree (2 at SS, 64 at FF). The hops are
timed and repaired in both modes, because in shift every chain, gated
flip-flops included, runs on test_clk through its own domain's tree
(section 8.4).

Paths between domains share only the test mux, so at FF the OCV acts on about
190 ps of separate clock path on each side. A direct clk_f to clk_h or clk_q
to clk_h handoff therefore needs about 35 ps of hold delay, which hold repair
adds (83 buffers traced to these handoffs on run C12's tree).

8.3  Crossings
--------------

Every path between clk_f, clk_h and clk_q is timed at its ratio, and none is
cut. The schedule needs no exception, because every crossing is register to
register and is captured at the next edge of the capturing clock. The set bus
has one clk_h from m+64 to m+66, the reset sequencer one clk_f to the domain
reset registers, the gearbox slots one clk_f to the PCS output register, and
the result registers one clk_f to the history RAMs. A multicycle path is
allowed only where the ratio and an enable define the capture edge. Each one
is stated in the constraints with its reason and is backed by a testbench
assertion.

The three clocks rise together at every fourth clk_f edge, so each ordered
pair has the relations below. The ratio is that of the launch period to the
capture period. T is the clk_f period (941.18 ps), and edge times count from
a common rising edge at 0. For setup each launch edge meets
the first capture edge after it and the tightest pair binds. For hold each
launch edge meets the last capture edge at or before it.

=======  =======  =====  ===========================  =====  =========================  =====
Launch   Capture  Ratio  Setup launch, capture edge   Setup  Hold launch, capture edge  Hold
=======  =======  =====  ===========================  =====  =========================  =====
clk_f    clk_f    1:1    0, T                         T      0, 0                       0
clk_f    clk_h    1:2    T, 2T                        T      0, 0                       0
clk_f    clk_q    1:4    3T, 4T                       T      0, 0                       0
clk_h    clk_f    2:1    0, T                         T      0, 0                       0
clk_h    clk_h    1:1    0, 2T                        2T     0, 0                       0
clk_h    clk_q    1:2    2T, 4T                       2T     0, 0                       0
clk_q    clk_f    4:1    0, T                         T      0, 0                       0
clk_q    clk_h    2:1    0, 2T                        2T     0, 0                       0
clk_q    clk_q    1:1    0, 4T                        4T     0, 0                       0
=======  =======  =====  ===========================  =====  =========================  =====

No register on clk_h feeds one on clk_q, so that pair has no path. Its row
holds for any path that is added.

The crossing report (``scripts/crossing_report.tcl``) shows this on the final
routed design. It reads the functional constraints with propagated clocks,
the 5 % OCV derates and the uncertainties of section 8.1, and the extracted
SPEF, once at SS and once at FF in a session of its own. For every ordered
pair it lists the timed endpoints, the relations above computed from the
clocks' waveforms, the relation of the worst path as the timer takes it, and
the worst setup and hold slack. Slack is listed, not judged, since sign-off
judges it. The report also lists every timing exception in the constraints
(false path, multicycle path, minimum and maximum delay, clock groups and
disabled arcs) with the clocks on each side and its reason, which is the
comment right above or right after the command. It fails on any of the
following:

- an endpoint without a clock, other than the source pin of a clock and the
  two reset synchronizer inputs that the reset bound covers,
- a false path, minimum or maximum delay or clock group whose two sides both
  hold one of the three clocks (a side that an exception leaves open holds
  every clock),
- an exception without a reason,
- a multicycle path on the three clocks whose reason names no labelled
  testbench assertion (``assertion LABEL``, found as ``LABEL: assert`` in
  rtl/ or tb/) and no proof file (``proof PATH``),
- a pair without a multicycle path whose worst path is timed away from the
  relation above,
- a corner, a pair or a line of the timer's unconstrained-endpoint check that
  is not read.

When no multicycle path touches the three clocks the report says that every
crossing is timed at its single-cycle relation.

8.4  Modes
----------

There are two modes. In ``func``, test_mode and scan_en are held at 0. In
``shift``, both are held at 1. test_mode then selects test_clk at the test
mux and holds the three root gates open, so test_clk clocks every register
of the block through the one mux, and it selects test_clk for clk_q_out.
Every other clock gate takes scan_en on its scan enable, so gated flip-flops
shift. Setup is signed off at SS with 5 % OCV and hold at SS and FF, in both
modes. In shift mode rst_n and dp_rst_n reach their synchronizers on test_clk
and are bounded by one test_clk period, as they are by one clk_f period in
func.

The shift constraints hold neither test_mode nor scan_en constant, because
the timer passes no rising clock edge through an ICG whose SE is a
constant 1. They set the mode by case analysis on the selects of the two
clock muxes and by case analysis 1 on the SE pins of the scan flip-flops,
the spare flip-flops aside (their islands tie SE low). test_mode and scan_en
get 2 ns against test_clk's mean arrival, as the scan ports do, so the clock
gates' SE pins are timed, and every flip-flop behind a gate is clocked by
test_clk.

8.5  Clock report
-----------------

The clock report (``scripts/clock_report.tcl``) measures the trees against
the targets of section 9. It runs at the tree stage, where the flow measures
each tree before routing, and on the final routed design. Its figures are
defined below for each domain (clk_f, clk_h and clk_q) and for clk_q_out.

===========  ============================================  ===========================
Figure       Definition                                    Judged for
===========  ============================================  ===========================
Skew         latest minus earliest sink latency            clk_f, clk_h, clk_q
Insertion    latest sink latency, or the latency at the    clk_f, clk_h, clk_q,
             clk_q_out pin                                 clk_q_out
Match        mean sink latency minus clk_f's mean          clk_h, clk_q
===========  ============================================  ===========================

A sink latency is the late arrival of the clock edge that clocks the sink,
measured from the clk_f edge at the clk_f pin. It includes the root and, for
clk_h and clk_q, the root gate, because each generated clock's source
latency is counted. The OCV derates are removed and the uncertainty is not
added, so the figures are those of the tree itself. Each corner (SS and FF)
is timed in an OpenROAD session of its own with that corner's Liberty alone.
With both corners loaded, a generated clock would take the slow corner's
latency up to its root at the fast corner too. The RAMs have a typical view
only, which serves both corners, so figures that rest on the RAM clock pins
are estimates.

On the routed design the parasitics are the extracted SPEF of each corner,
and every net that drives a sink must be annotated. A SPEF given for one
corner alone fails the report. At the tree stage, without SPEF, the
parasitics are estimated from placement, with the clock wires on the layer
that the flow names (M6).

The sinks of a domain are the clock pins of its registers and of its RAMs.
Each RAM clock pin is one sink and counts in the mean like a register. Clock
gates are tree cells, not sinks. A register whose output reaches the source
of a generated clock through combinational cells alone (clk_q_out_divided)
is a divider, and a register that hangs on the clk_f pin through buffers
alone is clocked ahead of the trees. Both are listed apart with their
latencies and do not count. A sink reached by no functional clock, or by two,
fails the report. clk_q_out is measured at its port, on its rising edge, as
one sink. It is held to the insertion target of the divided clocks, and it
has no skew or match target, since the PCS budget is referenced to that pin.

The report lists, for each corner and domain, the sink count, the RAM clock
pins among them, the minimum, mean and maximum latency, the skew, the
insertion delay and the mean minus clk_f's mean, with the five latest and
earliest sinks. It fails on any figure over its target, a missing corner and
a table row that is not read back.

9  Budgets
==========

The timing budgets inside the block are derived below from the clock periods
and the port delays. Port budgets count from the mean clock arrival at the
registers, which the constraints take as the port's reference, so the tree's
latency does not enter them. Budgets to a RAM input count from the
register's clock, and the RAM clock pins arrive up to 45 ps earlier than
the registers (44.6 ps in the tree's rules, section 8.2.3), which the
register-to-RAM row takes off. Figures that rest on the RAMs' typical-only views include
the 10 % derate for such views (240 ps read clock-to-output, 55 ps input setup)
and are estimates.

=============================================  =============  ========================
Path                                           Budget (ps)    Derivation
=============================================  =============  ========================
Engine loop, q(i-1) to q(i)                    1,826          1,882.35 - 56
FFE input to first register                    533            941 - 380 - 28
PCS output after clk_q_out at its pin          1,952          3,764.71 - 1,700 - 113
Configuration input to register                1,752          3,764.71 - 1,900 - 113
Clock to configuration output                  1,752          3,764.71 - 1,900 - 113
Sample RAM read data to next register          1,586 (est.)   1,882.35 - 56 - 240
History RAM read data to gearbox slot          673 (est.)     941.18 - 28 - 240
Register to RAM input                          813 (est.)     941.18 - 28 - 55 - 45
=============================================  =============  ========================

Hold is checked with 8 ps of uncertainty at SS and FF. The clock trees are held
to the budgets below at SS and FF. Latencies count from the clk_f pin, late,
without OCV derates, and RAM clock pins are sinks. The planned figures are
derived in section 8.2.3, and those of run C12 were measured at the tree
stage on placement parasitics (skew and insertion for clk_f, clk_h and
clk_q in that order).

===================================  ============  ================  ======================
Budget                               Limit         Planned, SS       Run C12, SS (tree)
===================================  ============  ================  ======================
Skew within each domain              80 ps         45 ps (clk_h 75)  44.6 / 46.3 / 17.6 ps
Insertion delay, clk_f               350 ps        330 ps            335.8 ps
Insertion delay, clk_h and clk_q     420 ps        360 ps            353.0 / 309.1 ps
Mean latency, clk_h against clk_f    within 40 ps  +10 ps            +16.5 ps
Mean latency, clk_q against clk_f    within 40 ps  -15 ps            -16.0 ps
===================================  ============  ================  ======================

The remaining budgets are listed below.

===================  =====================================================
Budget               Target
===================  =====================================================
Cells                about 117,000 at synthesis (first estimate 50,000),
                     locked ceiling 100,000, which the sign-off size check
                     applies at 1.5 times
Vt mix               SLVT 28 % of cells or less, LVT unrestricted and primary
Static IR drop       3 % per rail (section 10.5)
Utilization          54 %, held to 53.5 % to 54.5 % (section 10.1)
Throughput           25 symbols per clk_f, sustained
===================  =====================================================

10  Floorplan
=============

10.1  Die size
--------------

The die is a 3:2 rectangle sized for 54 % utilization. Utilization is measured
on the final routed design as standard cells other than fill, decap and tap
cells, plus macros, over the core area less the keep-out. It must lie between
53.5 % and 54.5 %, which is 54 % at its stated precision. The design holds at
least 16,000 flip-flops, and the swap to scan flip-flops (0.29 to 0.36 um2
each) adds 1,843 um2 to the synthesized area. The tree, hold and repair
buffers were planned at 12 % of the scan-swapped area, and the first global
route (run G02) read 58.0 % on a die sized so, which is 20 % of growth. With
the designed clock trees of section 8.2 the growth fell: the first routed run
of those trees (run V03) held 19,334 um2 of cells for 18,024 um2 scan-swapped,
7.3 % of growth, and read 49.07 % on a die sized for 21 %. With the spare
islands and the hold reserve of section 13 the growth rose to 9.1 % (runs V08
and V09, 54.50 % on a die sized for 7 %), and run V10 took 8.4 % on a die
sized for 9 % and read 53.58 %. The die is therefore sized from the
scan-swapped synthesized area plus 8 %.

The macro area follows from the LEF sizes of the abstracts. Eight register
files of 8.36 x 33.6 um give 2,247.2 um2 and two RAMs of 16.72 x 84 um give
2,809.0 um2, 5,056 um2 in all.

The core is inset by 2.16 um on every side of the die. The keep-out is a
quarter of the core height on a side, rounded up to whole rows of 0.27 um. The
die height is the smallest that gives an even number of rows and a core, less
the keep-out, that holds the needed area, and the die width is 1.5 times the
height. At the first estimate of 12,000 um2 of final cells the needed area is::

    (12,000 + 5,056) / 0.54 = 31,585 um2

which gives 548 rows, a core of 224.1 x 148.0 um, a keep-out of 37.0 um and a
die of 228.4 x 152.3 um, at 53.7 % before routing. These figures rest on
estimates and on the abstract macro views, and the die is set at the first
synthesis (section 1.1). With the synthesized area the needed area is::

    ((16,181 + 1,843) x 1.21 + 5,056) / 0.54 = 49,751 um2

which gave 688 rows, a core of 280.8 x 185.8 um, a keep-out of 46.4 um and a
die of 285.12 x 190.08 um, at 53.7 % before routing (run P05). With the growth
of run V03 the needed area is::

    ((16,181 + 1,843) x 1.07 + 5,056) / 0.54 = 45,077 um2

which gives 654 rows, a core of 267.03 x 176.58 um, a keep-out of 44.28 um, a
core less the keep-out of 45,191 um2 and a die of 271.35 x 180.90 um
(49,087 um2).

Release 1.1 adds 82 spare islands of 3.76 um2 each (section 13). They are
final cells, which no repair or tree buffer joins, so their 308.5 um2 takes no
allowance. With the synthesized area of the RTL of release 1.1 (16,518.8
um2, 1,845.1 um2 of scan swap) the needed area is::

    ((16,518.8 + 1,845.1) x 1.07 + 308.5 + 5,056.1) / 0.54 = 46,322 um2

which gives 664 rows, a core of 271.08 x 179.28 um, a keep-out of 44.82 um, a
core less the keep-out of 46,590 um2 and a die of 275.40 x 183.60 um
(50,563 um2, run V08), within the ceiling of 51,500 um2.

Sized for 8 %, with the synthesized area of the present RTL (16,497.5 um2,
1,845.1 um2 of scan swap), the needed area is::

    ((16,497.5 + 1,845.1) x 1.08 + 308.5 + 5,056.1) / 0.54 = 46,620 um2

which gives 666 rows, a core of 271.89 x 179.82 um, a keep-out of 45.09 um, a
core less the keep-out of 46,858 um2 and a die of 276.21 x 184.14 um
(50,861 um2, run V12), within the ceiling of 51,500 um2.

10.2  Regions
-------------

The data flows from west to east, and the floorplan follows it. The regions
are listed below.

=================  ==============================  =================================================
Region             Contents                        Place
=================  ==============================  =================================================
Clock root         test mux, root gates and the    beside the clk_f pin, north-east of the
                   clk_q_out register, mux and     keep-out corner, with the reset sequencer's
                   port buffer; reset sequencer    registers and input logic east of them
Writer strip       sample_writer                   west edge, above the keep-out
Group array        8 engine groups, 4 columns by   centre, groups 0 to 3 in the south row and 4 to
                   2 rows                          7 in the north row, group g in column g mod 4
                                                   from the west
Group RAMs         8 x fakeregfile_128x64          at the east side of each group, flush with the
                                                   south core edge (south row) or the north core
                                                   edge (north row)
Result select      reorder_buffer write select     between the group array and the history RAMs
History RAMs       2 x fakeram_256x128             back to back, 14 um inside the east core edge,
                                                   centred north to south
Output strip       gearbox, PCS output register,   between the history RAMs and the east edge
                   clk_q_out buffer
Configuration      packet_decoder,                 north edge, centre
                   link_statistics
=================  ==============================  =================================================

The widths of the writer strip and the result select follow from their
synthesized area at the target utilization.

10.3  Macros
------------

Every macro signal pin is on M4 on the macro's west side in R0. The group RAMs
face their pins west, towards their engines. The south-row RAMs are placed R0.
A north-row RAM is placed R0 or MX, whichever puts it nearer the north core
edge with every pin on an M4 track. Side by side with both facing west, history RAM B's pins would face RAM
A's obstruction, so the pair is placed back to back. RAM A (R0) faces west to
the result select, and RAM B (MY) faces east to the output strip. RAM A's read
data and RAM B's write data cross the pair on M6, the only east-west layer
above the macro obstructions.

10.4  Keep-out
--------------

The south-west corner of the core holds a square keep-out for the lane PLL,
a quarter of the core height on a side (about 37 um). It contains no cells and no routing
below M6, and no rail or strap below M6 enters it.

10.5  Power grid
----------------

Signals use M1 to M7. M8 and M9 carry only the power mesh, which is fed from
block pins on the M9 straps. The grid has M1 and M2 rails under every row and
straps on M5 to M9, and each via layer joins only the two layers next to it.
The straps are listed below. Positions are strap centres in die coordinates,
and k is any whole number that keeps the strap inside the core.

=====  =========  ==========  ===============  ======================  ======================
Layer  Direction  Width (um)  Pitch per net    VSS centres (um)        VDD centres (um)
                              (um)
=====  =========  ==========  ===============  ======================  ======================
M1     east-west  0.018       0.54             row rails               row rails
M2     east-west  0.018       0.54             on the M1 rails         on the M1 rails
M5     north      0.120       5.4              x = 2.460 + 5.4k        x = 2.652 + 5.4k
M6     east-west  0.288       5.4              y = 2.673 + 5.4k        y = 5.373 + 5.4k
M7     north      0.544       21.76            x = 5.456 + 21.76k      x = 16.336 + 21.76k
M8     east-west  1.600       10.8             y = 7.417 + 10.8k       y = 12.817 + 10.8k
M9     north      1.600       10.8             x = 4.160 + 10.8k       x = 9.560 + 10.8k
=====  =========  ==========  ===============  ======================  ======================

The strap widths follow from the kit's rules. 0.544 um is the widest entry of
the M7 width table under the 0.640 um maximum, and it is no even multiple of
the 0.064 um minimum width. The M8 and M9 straps stay under the 2.0 um
maximum width and keep the 1.0 um spacing that wide M8 and M9 need. The M7
pitch is 340 M7 tracks, and every M7 strap lies exactly over nine tracks, so
the straps take 5.3 % of M7 and leave a channel of 161 tracks between
neighbours for the clock trunks and signals. The M6 straps take 7 or 8 of the
84.4 M6 tracks in each 5.4 um, which leaves the history RAM crossings room on
M6.

The via arrays at each strap crossing are listed below. The cut pitch is set
in the grid script from V6 upwards, because the generator's own arrays break
the deck's cut spacing there (V8 at 0.078 um gave 120,050 markers in run
V01).

=========  ========  ==========  ===========  ============  ========================
Via layer  Joins     Cut (nm)    Cut spacing  Cut pitch     Array at a crossing
                                 in the deck  (um)
=========  ========  ==========  ===========  ============  ========================
V1         M1, M2    18 x 18     18 nm        0.036         along the whole rail
V2 to V4   M2, M5    stacked     18 to 33 nm  fixed stacks  one stack at each rail
V5         M5, M6    24 x 288    33 nm        0.058         1 x 2 on a 0.120 strap
V6         M6, M7    32 x 32     45 nm        0.078         4 x 7
V7         M7, M8    32 x 32     45 nm        0.078         21 x 7
V8         M8, M9    40 x 40     57 nm        0.114         14 x 14
=========  ========  ==========  ===========  ============  ========================

The rails and the M5 straps end at the edge of the PLL keep-out, because the
floorplan puts routing obstructions on M1 to M5 over it. The M6 to M9 straps
cross it. The history RAMs and the sample RAMs have their supply pins as M4
bars over their whole width, and the M5 straps land on every bar.

The static IR drop is held to 3 % per rail with 4 mW for each history RAM and
2.5 mW for each sample RAM (28 mW in all). These macro figures are
assumptions, because the RAMs have typical-only views. On the placed design
of run P06, with 120 mW of cell power spread over the cell area, the
macros' 28 mW, 0.7 V and one feed point a rail every 50 um, the estimated drop
was 2.49 % on VDD and 2.04 % on VSS. This is an estimate. The drop on the
routed design is measured at sign-off.

10.6  Pins
----------

The ports sit on the edges named in the Farnham-DFE Interface, section 1, in
the order of three pin files that the floorplan reads. Each file holds one
edge. Its first line names the edge, the two layers and the part of the edge
used, and every further line holds one port bit in edge order. The pins are
spread evenly over that part and alternate between the two layers, each on a
track. The files are listed below.

==============  =====  ======  ===========  ===============  ==========================================
File            Edge   Layers  Part used    Order            Ports
==============  =====  ======  ===========  ===============  ==========================================
pins/ffe.pins   west   M4 M6   whole edge   south to north   clk_f, test_clk, rst_n, dp_rst_n,
                               above the                     ffe_valid, ffe_data[0] to ffe_data[174]
                               keep-out
pins/pcs.pins   east   M4 M6   whole edge   south to north   pcs_data[0] to pcs_data[249], clk_q_out,
                                                             pcs_valid, pcs_data[250] to pcs_data[499]
pins/cfg.pins   north  M5 M7   0.30 to      west to east     scan_in, scan_en, test_mode, cfg_in_data,
                               0.70                          cfg_in_valid, cfg_in_ready, cfg_out_data,
                                                             cfg_out_valid, cfg_out_ready, scan_out,
                                                             each bus from bit 0
==============  =====  ======  ===========  ===============  ==========================================

clk_f is thus the lowest pin above the keep-out, and clk_q_out lies in the
middle of the east edge. No pin lies beside the keep-out.

11  Scan
========

Scan uses 16 chains, balanced, and no chain crosses a clock domain. The chains
are shared between clk_f, clk_h and clk_q in proportion to their flip-flop
counts, and chains of one domain differ in length by at most one flip-flop.
They are stitched after synthesis, and in the RTL scan_in is unused and
scan_out is tied low. Each scan_in port drives its chain through one buffer
beside its pin, and each scan_out port is driven by a buffer beside its
chain's last flip-flop. Every flip-flop has a synchronous reset or none, because
no ASAP7 scan flip-flop has an asynchronous one. At 100 MHz the longest chain
(1,804 flip-flops, run P04) shifts in 18 us.

The registers of the clock root are left out of the chains, so that scan
never loads the phase, the gate enables, the reset requests or clk_q_out.
They are listed below. In shift mode they run on test_clk like every other
register, and their outputs reach only gate enables, which test_mode
overrides, and functional data inputs, which shift does not use.

=================================================  ====  ================================
Register (in u_clock_root)                         Bits  Function
=================================================  ====  ================================
u_rst_sync.sync_first, u_rst_sync.sync_last        2     rst_n synchronizer
u_dp_rst_sync.sync_first, u_dp_rst_sync.sync_last  2     dp_rst_n synchronizer
rst_history                                        20    long rst_n detection
cfg_reset_req, dp_reset_req, stopped               3     sequencer state
hold_count, rst_capture, dp_capture                4     hold count and held requests
phase                                              2     ph
clk_q_out_divided                                  1     clk_q_out
=================================================  ====  ================================

Shift leaves the RAM controls and the schedule registers arbitrary, as at
power-up. Every simulation check of the functional schedule (the RAM port
checks, the sample buffer loads, the bank rule and the flag entries) is
therefore off at every edge with test_mode at 1, from the first test_clk
edge of shift, and stays off until every unit has seen its own reset again
in functional mode. The clock gates' own check holds in every mode and stays
on.

12  Resets
==========

12.1  Structure
---------------

Two resets enter at the west edge, both active low. rst_n resets everything,
the clock phase and the configuration included. dp_rst_n resets only the
datapath, in all three clock domains. Both are synchronized to clk_f on
assertion and on release by two-flop synchronizers with no reset, so neither
reaches any other logic unsynchronized. clk_f must run while either reset is
low.

A reset sequencer on clk_f drives two internal requests, cfg_reset from rst_n
only and dp_reset from either reset. It changes them only at edges at which ph
becomes 3. Every unit has its own reset register for each clock domain it uses,
clocked in that domain and fed from the sequencer, so every unit reset register
changes at the following clk_q-aligned edge (ph 0), and all domain resets
assert and release at the same edge. The logic behind them is reset at its own
next clock edge. The unit reset registers carry the keep attribute, because
synthesis would otherwise merge the identical copies of one domain into a
single register far from most of its loads. The registers behind pcs_valid, cfg_in_ready and cfg_out_valid
also take the sequencer's request as a synchronous reset, so they go low at
edge A itself. Without that, cfg_in_ready could still be high at edge A+4, at
which the decoder is reset, and a word would be accepted and lost. There are no
asynchronous resets in the design.

12.2  Sequencer rules
---------------------

The rules below are exact. Edges are numbered on the running clk_f, and a
signal visible in cycle c is the register value between edges c and c+1. A port
that changes in cycle c, between edges, and is stable through edge c+1 is
visible at the synchronizer output in cycle c+2.

1. Assertion. The request rises at the first edge X at which ph becomes 3 and
   the reset was visible low in at least one of the cycles X-4 to X-1. The
   sequencer holds a reset it has seen until that edge, so a short pulse is
   never lost between two such edges. Every unit reset register asserts at
   edge A = X+1 (ph 0).
2. Hold. The resets stay asserted for at least 16 clk_f, so the release is
   never before edge A+16.
3. Clock stop (rst_n only). At edge A+15 (ph becoming 3), if rst_n is still
   visible low in cycle A+14, the sequencer holds ph at 3. The clk_h and clk_q
   gates then stay closed and the clk_q_out register stays low, so each of
   the three clocks stops low after a complete high phase. clk_f runs on.
4. Restart. While ph is held, if rst_n is seen high in cycle c, the clocks
   restart at edge Rr = c+1, where ph becomes 0 and clk_h, clk_q and
   clk_q_out rise together. The restart counts as a new assertion at
   A = Rr, so rules 2, 3 and 5 apply from it. If rst_n stays high, cfg_reset
   is thus released at E = Rr+16, and dp_reset with it unless dp_rst_n is
   still low, in which case rule 5 releases dp_reset.
5. Release without a stop. Otherwise cfg_reset is released at the first edge
   E at or after A+16 at which ph becomes 0 and rst_n was not visible low in
   cycle E-2. dp_reset is released at the first such edge at which neither
   reset was visible low in cycle E-2.
6. cfg_reset is asserted only for rst_n, and dp_reset for either reset, so
   dp_reset is never released before cfg_reset. A rst_n seen while only
   dp_reset is asserted asserts cfg_reset by rule 1 and starts a new hold.
   A reset seen while its own request is already asserted only delays the
   release, by rules 3 to 5.
7. The release edge E is n = 0 for everything that follows.

12.3  Minimum lengths
---------------------

The minimum length of each reset at its port, and what it becomes inside the
block, are listed below.

=========  ===========  ====================================================
Reset      At the port  Inside the block
=========  ===========  ====================================================
rst_n      3 clk_f      16 clk_f with the clocks running, then the clocks
                        stop if rst_n is still low at A+14, and 16 clk_f
                        with the clocks running after rst_n rises
dp_rst_n   3 clk_f      16 clk_f with the clocks running
both       3 clk_f      as rst_n, with dp_reset released no earlier
=========  ===========  ====================================================

A pulse of 3 clk_f contains three clk_f edges, and at least two of them meet
the synchronizer's setup and hold, so the request is visible for at least one
cycle. The sequencer keeps it until the next edge with ph becoming 3, and every
domain reset asserts one edge after that, so A is the 4th to 7th clk_f edge
after the port falls. A shorter pulse may be missed. A pulse that is captured
always acts in full.

The hold of 16 clk_f covers every clock, pipeline and handshake. Logic on
clk_f is reset from A+1, on clk_h from A+2 and on clk_q from A+4, and all
three stay in reset until E. The slowest domain thus sees the reset at four
clk_q edges, and all domains are in reset together for at least 12 clk_f, so
both sides of every crossing (set toggle, statistics request, fill counter and
gearbox) are cleared before either side runs again. clk_h and clk_q stop only
after the hold, so every clk_h and clk_q flip-flop has been reset before its
clock stops, and restart 16 clk_f before the release, so the synchronous resets
act again with the clocks running.

Without a clock stop, the release is the 4th to 7th clk_f edge after the port
rises, once the hold has run. After a clock stop it is the 19th edge after
rst_n rises.

12.4  What each reset does
--------------------------

The effect of each reset is listed below by clock domain. rst_n resets every
item in the table, and dp_rst_n only those in its own column. Both together act
as rst_n.

===========  ==========================================  =====================================
Domain       Reset by either reset                       Reset by rst_n only, kept through
                                                         dp_rst_n
===========  ==========================================  =====================================
clk_f        writer, group write registers, reorder      statistics snapshot registers and
             buffer, gearbox slots, statistics counters  snapshot handshake
             and burst state
clk_h        engines, read schedulers, result            both shadow sets (to the reset set),
             registers, block counters, each engine's    set toggle detection
             set selection (to the newest set)
clk_q        fill counter, PCS output register and       configuration registers (to their
             pcs_valid                                   reset values), STATUS and hold-off,
                                                         packet decoder, cfg_in_ready,
                                                         cfg_out_valid
Clocks       none                                        ph, which stops clk_h, clk_q and
                                                         clk_q_out after the hold if rst_n is
                                                         still low
===========  ==========================================  =====================================

The group flag registers are reset by neither. The entry of block b is loaded
at edge 3b+11, when the group's write register takes word 8 of the block
(sections 3.1 and 4.5). That is before the block starts and 79 or 80 clk_f
before its first result word, so every result word taken after a release reads
an entry loaded after that release. A result word taken while dp_reset is
asserted may read an older entry, and the group's result valid bit is then held
low by dp_reset. The ports are described in section 12.5.

The sample and history RAMs are not reset by either. A sample word is never
read before it is written after a release (section 3.4), and the fill counter
covers the history RAMs (section 5.3).

The statistics counters and their valid pipeline are cleared by the datapath
reset only while no sampled STATS request waits for its snapshot. A request
sampled before the reset asserts then still takes the valid words presented
before edge A, and the counters are cleared once its snapshot is taken. A
STATS accepted at edge A is sampled one clk_f later, so it is answered with
the counters as cleared (Interface, section 6). The burst state is cleared
by either reset in every case.

12.5  Ports during reset
------------------------

No port accepts a transfer while the logic behind it is in reset. pcs_valid,
cfg_in_ready and cfg_out_valid are registers on clk_q with synchronous reset,
so they change only at clk_q edges. The behaviour of each port is listed below
for the edge A at which the domain resets assert.

=============  =============================================  ==========================
Interface      rst_n (alone or with dp_rst_n)                 dp_rst_n alone
=============  =============================================  ==========================
FFE            words sampled after edge A up to edge E are    the same
               dropped, and words in flight are lost
PCS            pcs_valid low from edge A, and pcs_data not    the same
               defined while pcs_valid is low
cfg_in         cfg_in_ready low from edge A, and a command    no effect
               in progress is dropped
cfg_out        cfg_out_valid low from edge A, and a response  no effect
               in progress is dropped
clk_q_out      runs until A+15, then stops low if rst_n is    keeps running
               still low, and restarts rising at Rr
=============  =============================================  ==========================

12.6  First cycle after a reset
-------------------------------

Cycle 0 is the cycle between edges 0 and 1 after the release. The first events
after a release are listed below.

==========  ================================================================
Edge        Event
==========  ================================================================
1           the FFE word driven in cycle 0 is sampled as input word 0
4           cfg_in_ready rises if the decoder is idle (after rst_n)
8           first configuration word that can be accepted (after rst_n)
24          block 0 starts
196         PCS word 0 presented, always with pcs_valid low
200         PCS word 1 presented, the first that can be valid
==========  ================================================================

After dp_rst_n alone the configuration channel is not interrupted, so a command
can be accepted at any clk_q edge. Input words sampled before edge 1 count as
invalid (v(-1) = 0), so no symbol from before the release reaches the PCS with
pcs_valid high.

13  Spare cells
===============

A change found after the base layers are fixed can be made in metal only if
the cells it needs are already placed. The base therefore holds spare cells in
islands, each a fixed cluster of unused LVT cells with room for a change of a
few gates. A spare is used by rewiring its pins in V1 and above, and no cell
is added, moved or resized (section 13.5).

13.1  Island
------------

Every island holds the cells listed below. All are LVT, the flavour that most
of the block uses, and the flip-flops are the scan flip-flops that the chains
use.

=============  ======================  =====  ==========================
Role           Cell                    Count  Inputs tied by
=============  ======================  =====  ==========================
nand2          NAND2x1_ASAP7_75t_L     4      tie_1
nor2           NOR2x1_ASAP7_75t_L      4      tie_1
aoi22          AOI22x1_ASAP7_75t_L     2      tie_2
oai22          OAI22x1_ASAP7_75t_L     2      tie_2
xor2           XOR2x2_ASAP7_75t_L      2      tie_3
inv            INVx1_ASAP7_75t_L       4      tie_3
buf            BUFx4_ASAP7_75t_L       2      tie_3
delay          HB2xp67_ASAP7_75t_L     2      tie_3
flop           SDFHx1_ASAP7_75t_L      4      tie_0 (D, SI, SE and CLK)
tie            TIELOx1_ASAP7_75t_L     4      -
=============  ======================  =====  ==========================

An island is 26 spares and 4 tie-low cells. Every spare input is tied to one
of its own island's tie-low cells, so that a change frees one input without
touching another island, and every output is left open. Each tie net carries
at most 16 pins. A spare flip-flop has its clock, data, scan input and scan
enable tied, so no clock tree carries a spare load and no chain passes
through a spare. It holds its power-up state. Islands are named by unit and
index (``spare_engine_12``, ``spare_group_3_1``, ``spare_writer_0``), cells
by island, role and number (``spare_engine_12_nand2_0``) and tie nets by
island and tie (``spare_engine_12_low_0``). No other instance name starts
with ``spare_``.

13.2  Count and places
----------------------

The engines hold about nine tenths of the cells, and a fix to the soft loop or
to pass 2 goes into all 54 of them, so each engine has an island of its own.
The islands are listed below by unit.

===============================================  ==========  ============================================
Unit                                             Islands     Place
===============================================  ==========  ============================================
Engine (54)                                      1 each      centre of the engine's cells
Engine group (8), outside its engines            2 each      centres of the two halves of the group's
                                                             own cells, split along the longer side
Sample writer                                    3           centres of the unit's cells in three parts
                                                             along its longer side
Reorder buffer and history RAM crossing          3           likewise
Gearbox and output strip                         3           likewise
Packet decoder and link statistics               3           likewise
===============================================  ==========  ============================================

The 82 islands hold 2,460 cells, 2,132 spares and 328 tie-low cells. The
places are the centres in release 1.0's placement (run V06). They are
written by ``scripts/spare_places.tcl`` into a generated table, relative to
the core, so that they carry over to a die of another size. The spare stage
packs each island into a window of six rows by 52 sites (2.81 x 1.62 um) at
its place, or at the nearest free window, on the rows and the site grid and
clear of the taps, the clock root's cells, the other islands, the keep-out
and the 2 um macro halos. It connects the supply pins and fixes the island
before the power grid and global placement. The placer, the tree builder, the repair steps and the fill
then work around the islands.

The island table (``doc/spare_islands.rst``, generated from the routed base)
lists each island's unit, place and cells, the nearest ungated leaf clock
net of each domain, and the gated leaf nets within 15 um of it with the
enables of their clock gates.

13.3  Entry through the flow
----------------------------

Spares enter through the flow, in the spare stage after the floorplan, and
not through the RTL. The choice was tried on a small netlist, an 8-bit counter
with one island, taken through placement, the tree, routing and fill once with
the island created by the flow and once with it as a kept RTL module of kit
cells (run T06). Sign-off's checks treated both alike. The structure check
reported no constant output, unread input or undriven net for the island,
the RTL comparison and the equivalence check counted only the counter's
registers (or proved the spare flip-flops where both netlists held them),
coverage and mutants drew nothing from the spare module, and no register clock
pin was unclocked or endpoint unconstrained. Neither way needs an allow entry
or a coverage exclusion. RTL entry therefore gains nothing, and it would put
cells without a function into the RTL, need keep attributes to survive
synthesis and count against the cell ceiling, while the places must come from
a placement table either way.

Because the comparisons look only at what reaches an output, sign-off does not
show that the islands are present and tied. The island table, the cell report
and the layout digest show it.

13.4  Spares in the flow
------------------------

Every spare cell and tie net is marked do-not-touch and every spare cell is
fixed, so no repair, resizing, buffer removal, legalization or fill step
changes them. The die is sized with the spares' area counted as final cell
area (section 10.1). The scan swap replaces only the synthesized plain
flip-flops, and the stitching, the chain check and the scan flush leave the
spare flip-flops out as a class of their own, which the chain check reports
with its count. The cell report lists spares beside the tree, hold and repair
buffers. On the routed base every spare pin, open outputs included, must have
a pin access point, which ``scripts/spare_access.tcl`` reports.

13.5  Using a spare
-------------------

A metal-only change keeps every cell and its place, fill included, and every
layer through M1, and changes V1 and the layers above only. It may take a
spare input off its tie net and join it to a signal, join a spare output to
a net, and re-route the nets that it changes. It must not add, remove, move or
resize a cell, re-route any other net, or change the clock distribution above
the leaf nets.

A spare flip-flop that is used is clocked from the nearest ungated leaf net of
its domain, which the island table names. A gated leaf loads its registers
only in the cycles that its gate's enable allows, so it is used only where the
new register must load under that enable, which the table gives. A used spare
flip-flop is stitched into the nearest chain of its domain in metal: its scan
input takes the net on which the chosen chain flip-flop's QN drives the next
scan input, its QN drives that next scan input, and its scan enable joins the
nearest scan enable net. SDFHx1 has only QN, so the chain gains one flip-flop
and one inversion, and the flush test, which reads the chains from the
netlist, is run again on the changed netlist.

13.6  Reserve for a metal-only change
-------------------------------------

A metal-only change adds wire and no cell, so the base keeps a reserve for
it. Setup must be +25 ps or more at SS with 5 % OCV and hold +5 ps or more at
SS, TT and FF, in both modes. The flow aims at it with margins: setup is
repaired to 30 ps at global route and to 27 ps in the ECO stage, and hold to
14 ps at global route and 6 ps in the ECO stage, one corner a session. The
reserve is reported against the sign-off slack of every release run.

14  Release 1.2 change in metal
===============================

Release 1.2 changes the function of the block in metal only, on the routed
base of release 1.1. Every cell, its place and orientation, the fill and every
shape through M1 stay as in 1.1, and only V1 and the layers above change.

The change was not released. Its metal edit works on release 1.1's database,
and its stages (sections 14.2 to 14.4) run at commit 7ee235d. Release 1.3 is
laid out anew, so on it the change is carried only as the patch of section
14.3, applied to the sources and run by the bench.

14.1  Function
--------------

The three items of the change are listed below.

==================  =============================  ===================================
Item                1.0 and 1.1                    1.2
==================  =============================  ===================================
Symbol bits [1:0]   level index d, 0 to 3          PAM4 Gray pair of d: 00, 01, 11, 10
Level counters      counter d counts field d       counter d counts level d, so
                                                   LEVEL2 counts field 11 and LEVEL3
                                                   field 10
ID register         0xDFE1                         0xDFE2
==================  =============================  ===================================

Bit 1 of the pair is bit 1 of d and bit 0 is bit 1 XOR bit 0 of d. The pair
is formed in each engine at the input of its result collector, so the group
result registers, the history RAMs and the gearbox carry it unchanged. The
reliability is unchanged. No register is added, so no spare flip-flop, clock
leaf or chain changes, and the procedure of section 13.5 for a spare
flip-flop is not exercised.

14.2  Netlist edit
------------------

The edit finds every net by register names on the base's final database, as
listed below.

============================  ==================================================  =====================
Item                          Edit                                                Spares
============================  ==================================================  =====================
Symbol bits, each engine      ``word_symbols[120]_reg``/D takes XOR2(D of         one XOR2
                              ``word_symbols[121]_reg``, old D of [120])
Level counters                D of ``increment[10..14]_reg`` (level 2) and        none
                              ``increment[15..19]_reg`` (level 3) exchanged
Long level nets               a level net whose driver lies more than 40 um from  one BUFx4 each
                              its collector register is taken by a spare BUFx4
                              near the driver, which drives the register and
                              the XOR2 (35 of the 108 level nets in 1.1's base)
ID register                   D of ``cfg_out_data[1]_reg`` ORed and D of          3 NAND2, 4 NOR2,
                              ``cfg_out_data[0]_reg`` XORed with the decode of    1 XOR2, 1 INV
                              state READ_REPLY (3'b010) at address 9
============================  ==================================================  =====================

On 1.1's base the change uses 98 spares (54 XOR2, 35 BUFx4 and the nine
gates of the ID) and routes 275 nets again.

A spare's output was never routed in the base, so other nets' wires may
cover the access point that the router prefers for it, and the scratch route
of section 14.4 holds those wires fixed. A spare whose output access point
is covered is therefore not used. The access points are those that the pin
access report (section 13.4) finds, and a point is covered when the M2
landing or the cut of VIA12 on it comes within the layer's spacing of
another net's shape, the tie net on the spare's own inputs aside. Inputs
need no such test, because the tie net reached each of them through the
same wiring, and that access is freed when the tie net is routed again. In
1.1's base 542 of the 1,804 spare gates (flip-flops aside) are left out this
way (run M03).

The level nets are taken at the collector's D pins, because a repair buffer
stands on some of them. An engine's collector registers are placed beside its
group's result select rather than at the engine's centre, so its own island is
seldom the best. Each engine takes the free XOR2 that adds the least wire, the
sum of its distances to the ``word_symbols[120]`` register and to the nearest
pin of each level net. The pairs of engine and XOR2 are taken in order of that
sum, so no island gives more than its two XOR2s. The route of section 14.4
rebuilds a changed net whole among the held wires of all other nets, so a
long level net comes back longer and with more vias than in the base (a
91.7 um net with 9 vias came back as 124 um with 113), and from its small
driver it broke the slew limit at SS (runs M03 and M04). Each level net whose
driver lies more than 40 um from its collector register is therefore buffered
first: the free BUFx4 nearest its driver takes the net and drives the
collector register and the XOR2. The buffers are chosen before the XOR2s,
in the same way: the pairs of level net and BUFx4 are taken in order of the
distance from the driver. The ID decode uses the
decoder island nearest to the reply register that holds all nine gates with
reachable outputs. It takes the registers' QN pins. Where the reply register
loads the ID the old ID gives bit 1 = 0 and bit 0 = 1, so bit 1 is ORed with
the decode (a NOR2 and an INV) and bit 0 inverted by an XOR2. Only one XOR2 of
the decoder's islands has a reachable output, which is why bit 1 takes the OR.
Every command header loads the address register, so the decode must include
the reply state. The exchanged statistics registers lie 0.8 to 6.4 um apart
and start with at least +140 ps of setup slack at SS in 1.1 (flow extraction),
beside the unit's worst path (+62.1 ps, sign-off of run V09).

14.3  Patch and sign-off
------------------------

At commit 7ee235d the base's RTL, bench, model, tests and stage scripts stay
as released, so that ``make`` rebuilds 1.1 and the layout digest holds it.
The change is a patch in ``eco/`` that ``make eco-source`` applies to a copy of the sources
(RTL, model, bench, four-state bench). The copy's vectors are generated again
from its model. The patched RTL is written in the form of the metal edit: the
XOR stands at the collector input, and the level 2 increment register takes
the count of field 11 and the level 3 register that of field 10, so that the
patched RTL synthesized again keeps the base's popcount trees.

The change has its own sign-off configuration with the same locked limits. It
judges the bench, coverage and mutants on the patched RTL, equivalence of the
final netlist with the patched RTL synthesized again, the RTL comparison with
the patched RTL, and adds a frozen table against the base's final database:
base layers, ports, pins, pin order, outline and clock tree kept, and the
wires, vias and fill on M1 kept. Its targets are no cell added, removed,
resized or moved. The own checks of section 8.5 and the scan flush, four-state,
layout digest and spare access checks run from the patched copy on the changed
build, and its clock report must equal the base's.

14.4  ECO stage
---------------

The stage runs on the base's final database in these steps:

1. Edit. The chosen spares are taken off their tie nets and joined, and the
   wiring of every changed net is removed: the nets of the spares' pins, the
   tie nets that lost pins and the exchanged statistics nets.
2. Equivalence. Sign-off's equivalence check compares the edited netlist with
   the patched RTL synthesized again before anything is routed. An undecided
   point fails it.
3. Route. A scratch session reads the edited database's DEF. Every net but
   the changed ones, clock nets included, becomes a special net with its
   shapes as special wires, so that the router sees it only as an obstacle.
   Every net is first routed globally, before the others are held, because
   the global router counts no special wire as a blockage; the changed nets'
   guides then see the other nets' demand. The changed nets are routed
   there alone, on M2 to M7. A pin without an access point stops the stage,
   and no other net is destroyed or routed again.
4. Splice. Only the changed nets' wiring is copied from the scratch database
   into the edited database, and checked shape by shape.
5. Corner patches. The router keeps the layer's spacing to a special wire
   but not the corner spacing of the kit's LEF (20 nm on M2 and M3, 40 nm
   above), so a changed net may end diagonally too close to a held net's
   corner on the adjacent track. The router's own checker, run over the
   spliced database, where every net is a regular net again, finds these
   corners. For each corner between a changed net and a held net, the
   changed net's shape that carries the corner is lengthened along its
   layer's direction, at its own width, to 1 nm past the held corner, so
   that the two line ends run side by side at the layer's spacing. No net
   is routed again and no other net is touched. A second check must find
   no such corner, or the stage fails; a corner between two changed nets
   fails it too. Markers of other kinds on changed nets are listed in the
   check's report and left to sign-off's deck. Keep-outs around the held
   corners with a further route of the marked nets were tried first (runs
   M07 to M09): held at the layer's spacing, a keep-out that forbids the
   diagonal end also forbids the legal side-by-side run, and four M2
   landings could not be closed.
6. Finish. The finish stage of the base writes the final database, netlist
   and parasitics, and the views and GDS follow as for the base. A wiring
   comparison fails on any difference in any other net between the base and
   the change, and on a changed net that did not change.

No repair, resizing, buffering or fill step runs after the edit. The used
spares and the nets routed again are listed in ``doc/used_spares.rst``,
which ``scripts/used_spares.tcl`` generates from the final database.
