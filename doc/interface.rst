=====================
Farnham-DFE Interface
=====================

At its ports Farnham-DFE takes one word of 25 samples from the FFE in every
clk_f cycle and presents one word of 100 symbols to the PCS in every clk_q
cycle, with clk_q forwarded as clk_q_out. A 16-bit packet channel in each
direction on clk_q loads the configuration and returns statistics. The internal
schedule, the resets and the budgets behind these ports are given in the
Farnham-DFE Specification.

1  Ports
========

The ports are listed below. Input and output delays are maximum values against
the clock named, and every minimum delay is 0 ps. The constraints drive every
input from a BUFx4_ASAP7_75t_L and load every output with 10 fF.

=============  =====  ===  ============  =========  ======================  ====================================
Port           Width  Dir  Edge          Clock      Budget                  Meaning
=============  =====  ===  ============  =========  ======================  ====================================
clk_f          1      in   west                     1.0625 GHz              root clock from the lane PLL, pin
                                                                            just above the keep-out
rst_n          1      in   west          async      3 clk_f minimum         full reset, active low
dp_rst_n       1      in   west          async      3 clk_f minimum         datapath reset, active low
ffe_data       175    in   west          clk_f      input delay 380 ps      25 samples, sample i at [7i+6:7i]
ffe_valid      1      in   west          clk_f      input delay 380 ps      ffe_data holds a valid word
pcs_data       500    out  east          clk_q_out  output delay 1,700 ps   100 symbols, symbol i at [5i+4:5i]
                                                    at the clk_q_out pin
pcs_valid      1      out  east          clk_q_out  as pcs_data             pcs_data holds a valid word
clk_q_out      1      out  east, middle             265.625 MHz             clk_q's rising edges, 50 % duty
cfg_in_data    16     in   north         clk_q      input delay 1,900 ps    command word
cfg_in_valid   1      in   north         clk_q      input delay 1,900 ps    cfg_in_data holds a word
cfg_in_ready   1      out  north         clk_q      output delay 1,900 ps   the block can take a word
cfg_out_data   16     out  north         clk_q      output delay 1,900 ps   response word
cfg_out_valid  1      out  north         clk_q      output delay 1,900 ps   cfg_out_data holds a word
cfg_out_ready  1      in   north         clk_q      input delay 1,900 ps    the master can take a word
test_clk       1      in   west                     100 MHz                 scan shift clock
test_mode      1      in   north         static                             0 in func, 1 in shift
scan_en        1      in   north         static                             0 in func, 1 in shift
scan_in        16     in   north         test_clk                           scan chain inputs
scan_out       16     out  north         test_clk                           scan chain outputs
VDD, VSS              pwr  M9 pins                                          supply
=============  =====  ===  ============  =========  ======================  ====================================

Samples are 7-bit two's complement. A symbol holds the level index d in bits
[1:0] (0 is the lowest level, L0, and 3 the highest, L3) and the reliability in
bits [4:2] (0 to 7, 7 the most reliable). The change of release 1.2, which was
not released, carries the PAM4 Gray pair of the level there instead
(Farnham-DFE Specification, section 14). Sample 0 and symbol 0 of a word are
the earliest in line order. How input positions map to PCS words, and the edge at which each
PCS word is presented, are given in the Farnham-DFE Specification, sections
5.3 and 6.

2  Data ports
=============

The FFE port has no handshake. A word is sampled at every clk_f edge, and a
word with ffe_valid low is processed like any other. Its effect on pcs_valid
follows the valid-flag rule of the Farnham-DFE Specification, section 4.5. The
PCS port has no back-pressure. pcs_data and pcs_valid change only at clk_q
edges and are taken by the PCS at the next rising edge of clk_q_out. pcs_data
is not defined while pcs_valid is low.

3  Configuration channel
========================

A word moves at a clk_q edge at which valid and ready are both high. A sender
holds its word and valid until the word is taken, and valid never waits for
ready. cfg_out_data stays stable while cfg_out_valid is high.

The channel runs one command at a time. cfg_in_ready is low while a command is
executing or while its response waits for cfg_out_ready, and high between the
two words of a WRITE. The response latency is not fixed, and the master must
wait for cfg_out_valid. The first response word follows acceptance by at most
3 clk_q, and cfg_in_ready rises again by the edge at which the last response
word is taken, except during an APPLY (Specification, section 7). What the
channel does during and after each reset is given in the Farnham-DFE
Specification, sections 12.5 and 12.6.

4  Commands
===========

A command starts with one header word. Bits [15:12] hold the opcode and bits
[11:8] the register address. Bits [7:0] are ignored and should be sent as 0.
APPLY and STATS ignore the address. The commands are listed below.

======  =======  ========  ======================================================
Opcode  Command  Words in  Response
======  =======  ========  ======================================================
1       WRITE    2         none
2       READ     1         1 word, the register value zero-extended
3       APPLY    1         none
4       STATS    1         12 words: LEVEL0, LEVEL1, LEVEL2, LEVEL3, LOWREL and
                           BURSTS, each 32 bits, high half first
other   none     1         none, and STATUS[1] is set
======  =======  ========  ======================================================

The second word of a WRITE is the data. The register takes the low bits of the
data word that its width covers (bits [6:4] and [2:0] for RELIABILITY), and the
other bits are ignored. A WRITE changes the engines only through the next
APPLY, except for RT, which the statistics use at once. The timing of an APPLY,
from acceptance to the first block that uses the new set, is given in the
Farnham-DFE Specification, section 7.

5  Registers
============

The registers are listed below. Signed values are two's complement and are
read back zero-extended, so LEVEL0 at -48 reads as 0x0050.

=========  ===========  ====  ===========  ======  ==============================================
Address    Name         Bits  Reset        Access  Meaning
=========  ===========  ====  ===========  ======  ==============================================
0          H1           6     0x08 (8)     RW      post-cursor tap h1, signed, units of 1/32
1          HM1          6     0x02 (2)     RW      pre-cursor tap h-1, signed, units of 1/32
2          LEVEL0       7     0x50 (-48)   RW      slicer level L0, signed, sample units
3          LEVEL1       7     0x70 (-16)   RW      slicer level L1
4          LEVEL2       7     0x10 (16)    RW      slicer level L2
5          LEVEL3       7     0x30 (48)    RW      slicer level L3
6          NOISE        6     0x08 (8)     RW      soft width W, unsigned, half-sample units
7          RELIABILITY  6     0x22         RW      [2:0] reliability shift RS (2), [6:4]
                                                   low-reliability threshold RT (2), bit 3
                                                   reads 0
8          STATUS       2     0x00         RO      [0] APPLY pending, [1] sticky error, cleared
                                                   by a READ of STATUS
9          ID           16    0xDFE1       RO      block identifier
10         ENGINES      16    N            RO      engine count
11 to 15   unused                          none    read as 0
=========  ===========  ====  ===========  ======  ==============================================

STATUS[0] is high from the acceptance of an APPLY until every engine has
switched to the new set. STATUS[1] is set by an unknown opcode, by a WRITE to a
read-only or unused address and by a READ of an unused address. A READ of
STATUS returns the value before the clear.

6  Statistics
=============

The statistics count the delivered stream, which is every symbol of every PCS
word presented with pcs_valid high. The six counters are defined below.

=======  ==================================================================
Counter  Counts
=======  ==================================================================
LEVEL0   symbols with level index 0
LEVEL1   symbols with level index 1
LEVEL2   symbols with level index 2
LEVEL3   symbols with level index 3
LOWREL   symbols with reliability below RT
BURSTS   maximal runs of consecutive low-reliability symbols in line order
=======  ==================================================================

A burst is broken by a symbol whose reliability is at least RT, by a PCS word
presented with pcs_valid low and by either reset. A burst is counted when its
first symbol is delivered, so a burst that spans a snapshot is counted once, in
the snapshot that holds its start. The counters are 32 bits wide and stop at
0xFFFFFFFF. A counter that sees every symbol saturates after about 0.16 s.

A STATS command accepted at clk_q edge m snapshots and clears all six counters
at one PCS word boundary. The snapshot holds exactly the PCS words presented
at clk_q edges up to m+4, and the words from m+8 on count towards the next
snapshot. No word is lost or counted twice. dp_rst_n clears the counters but
not the snapshot handshake. A STATS accepted before the edge A at which the
datapath reset asserts (Specification, section 12.2) follows the rule above,
so its snapshot holds the valid words presented before A and up to m+4. One
accepted at or after A, while the datapath reset is asserted, is answered
with the counters as cleared.

7  Where requests meet
======================

The cases in which two requests can meet on one address or resource are listed
below with their outcome.

====================================  ==============================================================
Case                                  Outcome
====================================  ==============================================================
Sample RAM read during a write        Never scheduled. Every read follows the write of its word by
                                      the separation of the Farnham-DFE Specification, section 3.4.
                                      In simulation the RAM model would return the old or the new
                                      word, depending on event order, so the wrapper asserts that no
                                      read comes at the edge of a write of its word or one clk_f
                                      after it.
Sample RAM slot reused                The engine's next block writes a slot only after the last read
                                      of the old word (Specification, section 3.2).
History RAM write and read            Never on one RAM in one cycle. The bank schedule puts the
                                      write and the read of every clk_f cycle on different RAMs, and
                                      an assertion checks it in every cycle. The model's read data
                                      in a write cycle is not used.
History RAM address reused            Never before the old word is read (Specification, section
                                      5.2).
APPLY during a packet                 Cannot happen. The word after a WRITE header is always taken
                                      as data, and no word is accepted during a response.
APPLY during dp_rst_n                 Executed normally. The shadow sets load, and after the release
                                      every engine uses the newest set.
APPLY while another is pending        Accepted, then held with cfg_in_ready low until the hold-off
                                      of the first ends, and executed from that edge (Specification,
                                      section 7).
WRITE during a hold-off               Executed. The register changes, and the applied set does not
                                      until the next APPLY.
Block start at the set load           A block that starts at the load edge keeps the old set. The
                                      edge rule is in the Specification, section 7.
STATS while counting                  Snapshot and clear at one PCS word boundary (section 6).
Counter saturated at a snapshot       The snapshot holds 0xFFFFFFFF and the counter restarts from 0.
Back-pressure on cfg_out_ready        The response word is held with cfg_out_valid high until taken.
                                      Later words wait, none is lost, and the values are those of
                                      the snapshot. cfg_in_ready stays low meanwhile.
Command during a response             Not accepted. cfg_in_ready stays low until the last response
                                      word is taken, and the master holds its word.
Unknown opcode                        One word, no response, STATUS[1] set.
WRITE to a read-only address          Both words taken, the register unchanged, STATUS[1] set. The
                                      same holds for an unused address.
READ of an unused address             Returns 0 and sets STATUS[1].
READ of STATUS with the error set     Returns the value with bit 1 high, then clears bit 1.
WRITE to RELIABILITY while counting   RT changes for the statistics without an APPLY. The new RT
                                      applies from the PCS word presented at the clk_q edge at which
                                      the data word is accepted.
Transfer at a reset                   No transfer is accepted on a port whose logic is in reset
                                      (Specification, section 12.5).
====================================  ==============================================================
