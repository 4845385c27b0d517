.. ---------------------------------------------------------------------------
.. interface.rst : ports, registers, formats and arithmetic of chu
.. ---------------------------------------------------------------------------

======================================
Hypostyle-CHU interface specification
======================================

1. Overview
===========

``chu`` takes Catmull-Rom strands on the fill port and stores them as Bezier
segments. It takes rays with their candidate lists on the ray port and returns
one record for each ray on the hit port, holding the closest hit among the
ray's candidates. Configuration and status registers are reached through the
register ring. Inside, eight tiles (``chu_tile``) cull and refine the pairs
that the top sends them.

The reference model ``model/chu_model.py`` defines every format and every step
of the arithmetic bit for bit. This document states the same rules, and adds
the timing and ordering seen at the ports, which the model does not cover.

2. Conventions
==============

The fill, ray and hit ports and the tile ports are synchronous to the rising
edge of ``clk``. The ring ports are synchronous to the rising edge of
``ring_clk``.

A beat transfers at a rising edge of ``clk`` at which its valid and ready are
both high. A sender raises valid without waiting for ready, and then holds
valid high and its data unchanged until the beat transfers. The block may wait
for valid before it raises ready (section 7.3), so a sender that waits for
ready before raising valid never transfers. The block keeps the same rule on
the hit port, except at a core reset (section 10.1). Each ready output and
``hit_valid`` is formed from registers only and masked by the port block
register of section 10.1, and ``hit_data`` comes from a register, so no output
has a combinational path from any input.

Bit 0 is the least significant bit. A field written [a:b] holds bits a down to
b of its bus. Signed fields are two's complement. A fixed-point field in Qm.n
has n fraction bits, so its value is its integer divided by 2^n. Input bits
marked ignored have no effect, and output bits marked zero are always zero.

3. Ports of chu
===============

The ports of ``chu`` are listed in the table below.

+--------------------+-------+-------+--------------+---------------------------------+
| Port               | Dir   | Width | Clock        | Function                        |
+====================+=======+=======+==============+=================================+
| ``clk``            | in    | 1     |              | Core clock, 714 ps              |
+--------------------+-------+-------+--------------+---------------------------------+
| ``rst_n``          | in    | 1     | async        | Core reset, active low (section |
|                    |       |       |              | 10.1)                           |
+--------------------+-------+-------+--------------+---------------------------------+
| ``fill_valid``     | in    | 1     | ``clk``      | Fill beat valid                 |
+--------------------+-------+-------+--------------+---------------------------------+
| ``fill_ready``     | out   | 1     | ``clk``      | Fill beat accepted              |
+--------------------+-------+-------+--------------+---------------------------------+
| ``fill_data``      | in    | 512   | ``clk``      | Eight point lanes (section 4.1) |
+--------------------+-------+-------+--------------+---------------------------------+
| ``fill_first``     | in    | 1     | ``clk``      | First beat of a strand          |
+--------------------+-------+-------+--------------+---------------------------------+
| ``fill_last``      | in    | 1     | ``clk``      | Last beat of a strand           |
+--------------------+-------+-------+--------------+---------------------------------+
| ``fill_start``     | in    | 3     | ``clk``      | First valid lane, read on first |
|                    |       |       |              | beats only                      |
+--------------------+-------+-------+--------------+---------------------------------+
| ``fill_count``     | in    | 3     | ``clk``      | Number of valid points minus    |
|                    |       |       |              | one                             |
+--------------------+-------+-------+--------------+---------------------------------+
| ``fill_base``      | in    | 11    | ``clk``      | Index of the strand's first     |
|                    |       |       |              | segment, read on first beats    |
|                    |       |       |              | only                            |
+--------------------+-------+-------+--------------+---------------------------------+
| ``ray_valid``      | in    | 1     | ``clk``      | Ray beat valid                  |
+--------------------+-------+-------+--------------+---------------------------------+
| ``ray_ready``      | out   | 1     | ``clk``      | Ray beat accepted               |
+--------------------+-------+-------+--------------+---------------------------------+
| ``ray_head``       | in    | 1     | ``clk``      | Beat is a ray header (section   |
|                    |       |       |              | 5.1), else a candidate beat     |
|                    |       |       |              | (section 5.2)                   |
+--------------------+-------+-------+--------------+---------------------------------+
| ``ray_last``       | in    | 1     | ``clk``      | Last beat of the ray            |
+--------------------+-------+-------+--------------+---------------------------------+
| ``ray_data``       | in    | 144   | ``clk``      | Header or candidate beat        |
+--------------------+-------+-------+--------------+---------------------------------+
| ``hit_valid``      | out   | 1     | ``clk``      | Hit record valid                |
+--------------------+-------+-------+--------------+---------------------------------+
| ``hit_ready``      | in    | 1     | ``clk``      | Hit record taken                |
+--------------------+-------+-------+--------------+---------------------------------+
| ``hit_data``       | out   | 128   | ``clk``      | Hit record (section 6)          |
+--------------------+-------+-------+--------------+---------------------------------+
| ``ring_clk``       | in    | 1     |              | Ring clock, 10 ns, asynchronous |
|                    |       |       |              | to ``clk``                      |
+--------------------+-------+-------+--------------+---------------------------------+
| ``ring_rst_n``     | in    | 1     | async        | Ring reset, active low (section |
|                    |       |       |              | 10.2)                           |
+--------------------+-------+-------+--------------+---------------------------------+
| ``ring_in_valid``  | in    | 1     | ``ring_clk`` | Ring byte valid                 |
+--------------------+-------+-------+--------------+---------------------------------+
| ``ring_in_data``   | in    | 8     | ``ring_clk`` | Ring byte (section 9)           |
+--------------------+-------+-------+--------------+---------------------------------+
| ``ring_out_valid`` | out   | 1     | ``ring_clk`` | Ring byte valid                 |
+--------------------+-------+-------+--------------+---------------------------------+
| ``ring_out_data``  | out   | 8     | ``ring_clk`` | Ring byte, zero when            |
|                    |       |       |              | ``ring_out_valid`` is low       |
+--------------------+-------+-------+--------------+---------------------------------+
| ``scan_en``        | in    | 1     |              | Scan shift enable               |
+--------------------+-------+-------+--------------+---------------------------------+
| ``scan_mode``      | in    | 1     |              | Test mode (section 10.5)        |
|                    |       |       |              |                                 |
+--------------------+-------+-------+--------------+---------------------------------+
| ``scan_in``        | in    | 41    |              | Scan chain inputs (integration  |
|                    |       |       |              | notes, section 6)               |
+--------------------+-------+-------+--------------+---------------------------------+
| ``scan_out``       | out   | 41    |              | Scan chain outputs              |
+--------------------+-------+-------+--------------+---------------------------------+

4. Fill port
============

4.1 Beat layout
---------------

A fill beat is one 64-byte L1 line of eight point lanes. Lane i occupies
``fill_data[64i+63:64i]``, so lane 0 is in the low bits. Each lane holds one
Catmull-Rom control point in the layout of the table below, which is also the
layout of a Bezier point on the tile link.

+---------------+---------------+-------------------------------------------+
| Field         | Bits          | Format                                    |
+===============+===============+===========================================+
| x             | [17:0]        | signed integer                            |
+---------------+---------------+-------------------------------------------+
| y             | [35:18]       | signed integer                            |
+---------------+---------------+-------------------------------------------+
| z             | [53:36]       | signed integer                            |
+---------------+---------------+-------------------------------------------+
| radius        | [63:54]       | unsigned integer, 0 to 1023               |
+---------------+---------------+-------------------------------------------+

4.2 Strands
-----------

The points of a strand arrive in order over one or more beats, and the beat's
control signals select which lanes belong to the strand.

- A beat with ``fill_first`` starts a strand. Its ``fill_base`` is the index of
  the strand's first segment, and its points lie in lanes ``fill_start`` to
  min(7, ``fill_start`` + ``fill_count``). If a strand is open, it is closed
  first and keeps the segments it has already written.
- A beat without ``fill_first`` continues the open strand. Its points lie in
  lanes 0 to ``fill_count``, and ``fill_start`` and ``fill_base`` are ignored.
- ``fill_last`` closes the strand after the beat's points. A beat with both
  ``fill_first`` and ``fill_last`` holds a whole strand.
- A beat without ``fill_first`` while no strand is open is accepted and
  discarded, and writes nothing.

A line shared by two strands is sent once for each strand. For example,
strand A of 11 points is sent as line 0 (``fill_first``, ``fill_start`` = 0,
``fill_count`` = 7) and line 1 (``fill_last``, ``fill_count`` = 2). Strand B
then starts in lane 3 of line 1, sent again with ``fill_first``,
``fill_start`` = 3 and its own ``fill_base``.

4.3 Segments
------------

A strand of M points p(0) to p(M-1) yields M - 3 segments when M is at least 4,
and none otherwise. Segment j is converted from points p(j) to p(j+3) as
section 12.2 defines and written to index (``fill_base`` + j) mod 2048. The
block keeps the last three points of a strand's previous beat, so a steady
strand yields eight segments a beat.

A written segment replaces what its index held. The bank and row of an index
follow the ``BANK_MAP`` register at the time of the write (section 8). Under
the default mapping (``BANK_MAP`` 0 or 3) the segments of one beat fall in
distinct banks and are written in one cycle, so the port can take a beat every
cycle. Under ``BANK_MAP`` 1 and 2 they are written one a cycle, in index order,
and ``fill_ready`` stays low meanwhile.

5. Ray port
===========

5.1 Ray header
--------------

A beat with ``ray_head`` = 1 is a header, laid out as in the table below.

+-----------+-----------+------------------+-------------------------------+
| Field     | Bits      | Format           | Meaning                       |
+===========+===========+==================+===============================+
| tag       | [15:0]    | unsigned         | Ray tag, returned in the      |
|           |           |                  | record                        |
+-----------+-----------+------------------+-------------------------------+
| ox        | [33:16]   | signed integer   | Origin x                      |
+-----------+-----------+------------------+-------------------------------+
| oy        | [51:34]   | signed integer   | Origin y                      |
+-----------+-----------+------------------+-------------------------------+
| oz        | [69:52]   | signed integer   | Origin z                      |
+-----------+-----------+------------------+-------------------------------+
| sx        | [87:70]   | signed Q2.16     | Shear constant along the      |
|           |           |                  | ray-space x axis              |
+-----------+-----------+------------------+-------------------------------+
| sy        | [105:88]  | signed Q2.16     | Shear constant along the      |
|           |           |                  | ray-space y axis              |
+-----------+-----------+------------------+-------------------------------+
| sz        | [123:106] | signed Q2.16     | Scale of the ray-space        |
|           |           |                  | distance along the z axis     |
+-----------+-----------+------------------+-------------------------------+
| perm      | [125:124] | unsigned         | Patch axis that becomes the   |
|           |           |                  | ray-space z axis (0 x, 1 y, 2 |
|           |           |                  | z, 3 taken as 2)              |
+-----------+-----------+------------------+-------------------------------+
| tmax      | [143:126] | unsigned integer | Largest ray-space distance of |
|           |           |                  | a hit                         |
+-----------+-----------+------------------+-------------------------------+

The ray-space axes are az = min(perm, 2), ax = (az + 1) mod 3 and
ay = (az + 2) mod 3, where 0, 1 and 2 name the patch's x, y and z. A point at
offset (dx, dy, dz) from the origin along these axes lies on the ray when
dx = sx dz and dy = sy dz, and its ray-space distance is sz dz. The shear
constants are clamped to -1.0 to 1.0 (section 12.3), so the traversal unit
chooses perm as the dominant axis of the ray direction.

5.2 Candidate beat
------------------

A beat with ``ray_head`` = 0 is a candidate beat, laid out as in the table
below.

+---------------+---------------+-------------------------------------------+
| Field         | Bits          | Meaning                                   |
+===============+===============+===========================================+
| index k (k =  | [11k+10:11k]  | Segment index of candidate k              |
| 0 to 11)      |               |                                           |
+---------------+---------------+-------------------------------------------+
| count         | [135:132]     | Number of valid indices, 0 to 12. A count |
|               |               | above 12 is taken as 12.                  |
+---------------+---------------+-------------------------------------------+
|               | [143:136]     | Ignored                                   |
+---------------+---------------+-------------------------------------------+

Indices k of count and above are ignored.

5.3 Rays
--------

A ray is one header followed by candidate beats, in this order.

- A header opens a ray. If a ray is open, it is closed first, as if its last
  beat had come.
- Each candidate beat adds its count indices to the open ray, in the order
  k = 0 upwards.
- ``ray_last`` on any beat closes the ray after that beat.
- Every index is one pair. An index may repeat, and each repetition is a pair
  of its own.
- A ray whose list is empty completes with a record whose hit flag is clear.
  This holds whether it closes at its header or at a later beat that carries
  no index.
- A candidate beat while no ray is open is accepted and discarded. It produces
  no pair and no record.

The tag is carried as data, and the block never compares tags. Two rays in
flight with the same tag give two records with that tag. The block holds up to
32 rays from the acceptance of their header to their completion. A header is
not accepted while all 32 slots are held.

6. Hit port
===========

Each completed ray returns one record, laid out as in the table below.

+-----------+-----------+------------------+-------------------------------+
| Field     | Bits      | Format           | Meaning                       |
+===========+===========+==================+===============================+
| tag       | [15:0]    | unsigned         | Tag of the ray's header       |
+-----------+-----------+------------------+-------------------------------+
| hit       | [16]      |                  | The ray hit a candidate       |
+-----------+-----------+------------------+-------------------------------+
| t         | [34:17]   | unsigned integer | Ray-space distance of the hit |
+-----------+-----------+------------------+-------------------------------+
| u         | [50:35]   | unsigned Q0.16   | Curve parameter of the hit    |
+-----------+-----------+------------------+-------------------------------+
| index     | [61:51]   | unsigned         | Segment index of the hit      |
+-----------+-----------+------------------+-------------------------------+
| nx        | [77:62]   | signed           | Unnormalized normal,          |
|           |           |                  | ray-space x (section 12.9)    |
+-----------+-----------+------------------+-------------------------------+
| ny        | [93:78]   | signed           | Unnormalized normal,          |
|           |           |                  | ray-space y                   |
+-----------+-----------+------------------+-------------------------------+
| nz        | [109:94]  | signed           | Unnormalized normal,          |
|           |           |                  | ray-space z, always zero      |
+-----------+-----------+------------------+-------------------------------+
|           | [127:110] |                  | Zero                          |
+-----------+-----------+------------------+-------------------------------+

The normal is the offset from the curve's axis toward the ray at the closest
approach, in ray-space axes (section 12.9). Its z component is always zero,
because the offset lies across the ray. A shader maps the normal to the patch
frame with the ray's own frame.

With the hit flag clear, t, u, index and the normal are zero. Records of
different rays may leave in any order. A record stays on ``hit_data`` with
``hit_valid`` high until ``hit_ready`` takes it, and the port returns at most
one record a cycle. Every accepted header yields exactly one record, unless a
core reset drops its ray (section 10.1).

7. Ordering
===========

7.1 Fills and candidates
------------------------

Fill beats and candidate beats are ordered by the clock edge at which they
are accepted. A candidate reads the segments written by every fill beat
accepted before its candidate beat, and by none accepted after it.
``fill_ready`` and ``ray_ready`` are never high in the same cycle, so the two
ports never accept a beat at the same edge.

The block keeps this order with the following rules:

- A fill beat is accepted only while ``ray_ready`` is low and no candidate is
  queued, in the issue logic or in its bank read.
- No ray beat is accepted while a fill beat is offered with precedence or a
  segment of an accepted fill beat is unwritten.
- When both ports wait, the fill goes first. The exception is a beat with
  ``fill_first`` held back by a pending configuration write (section 7.2),
  which takes no precedence over the candidates of the open ray.

A continuous fill stream therefore holds the ray port until it pauses. The
candidates accepted before the stream are read before its first beat is
accepted.

7.2 Configuration writes and the idle state
-------------------------------------------

Writes to ``PATCH_SCALE``, ``BANK_MAP`` and ``TILE_ENABLE`` are applied only
when the core is idle. The core is idle when all of the following hold:

- No ray is active. A ray is active from the acceptance of its header until
  the beat that closes it has been accepted and its last token has returned.
- No strand is open. A strand is open from its ``fill_first`` beat to its
  ``fill_last`` beat.
- No segment of an accepted fill beat is unwritten.

Records waiting for ``hit_ready`` do not count, and neither does a first
fill beat held back by the pending write. A ray beat accepted at the last edge
counts as traffic. A write is pending from the cycle in which the core domain
receives it until it is applied. While a write is pending, ``ray_ready`` is
low whenever no ray is open and ``fill_ready`` is low whenever no strand is
open. A ray or a strand in transfer therefore finishes, and the next one waits
for the write.

A write is applied at one edge of ``clk``. A ray whose header is accepted at
or after that edge uses the new value, and so does a fill beat accepted at or
after it. Rays and fill beats accepted before it use the old value. The
write's response leaves after the write is applied.

A source that keeps a ray open, by sending headers without ever sending
``ray_last``, delays a pending write without bound, and so does an L1 that
keeps a strand open.

7.3 Flow control at the ports
-----------------------------

Both ready outputs are formed from registers and computed one cycle ahead.

The feeder raises ``fill_ready`` only for a beat that it has seen offered.
``fill_ready`` is high after an edge only if ``fill_valid`` was sampled high
at that edge and at the edge before it. Let edge a be the first edge at which
a beat's ``fill_valid`` is sampled high, and let no candidate be queued or in
flight to its bank, no pending write hold the beat back and the default bank
mapping be in use. The beat is then accepted at edge a + 2 if ``ray_ready`` is
low after edge a for a reason other than the ray beat accepted at edge a, and
at edge a + 3 otherwise. The feeder waits on the ray port's own ready register,
which stays high in the cycle after a header with a list while the
``ray_ready`` output is masked. When candidates are queued or in flight, or a
beat accepted at edge c closes an open ray, the beat is accepted at edge i + 3,
where the last of them is issued after edge i (edge c + 7 after such a beat,
or a candidate beat, accepted at edge c whose ray record is derived). Further
beats held valid are accepted one a cycle.

``fill_ready`` is low in the following cases:

- from edge 3 of a core reset until the feeder sees ``fill_valid`` after the
  reset (section 10.1)
- until ``fill_valid`` has been sampled high at two edges in a row
- while a write is pending and no strand is open
- while ``ray_ready`` is high, or a candidate is queued, in the issue logic or
  in its bank read
- under ``BANK_MAP`` 1 and 2, while the segments of the previous beat are
  written one a cycle

``ray_ready`` keeps a margin of two on every resource, one for a beat in the
port register and one for a beat accepted in the current cycle. It is low only
in the following cases:

- from edge 3 of a core reset until the edge after the internal reset ends
- after an edge at which a write was pending, while no ray is open after the
  beats accepted up to that edge
- while a fill beat is offered with precedence, from the edge after its
  ``fill_valid`` is first sampled high, or a segment of an accepted fill beat
  is unwritten
- for one cycle after each header without ``ray_last``, so that headers with
  lists are at least two cycles apart
- while fewer than two of the 32 ray slots are free, counting a header in the
  port register
- while fewer than two of the six entries of the ray queue are free, which
  holds rays with lists from their header until their last candidate is read
- while fewer than two of the eight entries of the candidate beat queue are
  free

Because of the margin a header may wait while one slot is still free. With
``hit_ready`` high and no write pending, neither ready output stays low for
longer than the traffic ahead of it needs.

7.4 Pipeline depths
-------------------

The depths in the table below are fixed by the registers of the design. They
hold with no contention (credits available, candidates in distinct banks, a
free slot at the entry stage of one of the tile's secant units, the hit port
empty and ``hit_ready`` high). An event after edge e is a register
output that changes at edge e.

+------------------------------------------+----------------------------------+
| From                                     | To                               |
+==========================================+==================================+
| Header with a list accepted at edge p    | Its first candidate beat can be  |
|                                          | accepted at edge p + 2           |
+------------------------------------------+----------------------------------+
| Header with a list accepted at edge p    | First bank read of the ray       |
|                                          | issued after edge p + 14, if its |
|                                          | first candidate beat is accepted |
|                                          | by edge p + 10                   |
+------------------------------------------+----------------------------------+
| Candidate beat accepted at edge c, ray   | Bank read issued after edge      |
| record already derived                   | c + 4                            |
+------------------------------------------+----------------------------------+
| Bank read issued after edge i            | SRAM clocked at edge i + 2,      |
|                                          | ``seg_valid`` after edge i + 5   |
+------------------------------------------+----------------------------------+
| Last token of a ray, ``res_valid`` after | Token in the reduction's link    |
| edge r                                   | register after edge r + 1,       |
|                                          | ``hit_valid`` after edge r + 10  |
+------------------------------------------+----------------------------------+
| Header with ``ray_last`` accepted at     | ``hit_valid`` after edge p + 8   |
| edge p (empty list)                      |                                  |
+------------------------------------------+----------------------------------+
| Fill beat accepted at edge a             | Write buses in the cycle after   |
|                                          | edge a + 3, SRAMs written at     |
|                                          | edge a + 5                       |
+------------------------------------------+----------------------------------+

The ray record is derived in 12 stages after the port register, which sets the
depth from a header to its first read. A pair's own latency through the tile
is given in the design specification, section 5.

7.5 Where requests meet
-----------------------

The table below gives the outcome wherever two requests can meet on one
address or resource.

+-------------------+----------------------+-----------------------------------+
| Resource          | Requests             | Outcome                           |
+===================+======================+===================================+
| A bank            | Fill write and       | Never in the same cycle. The      |
|                   | candidate read       | order of section 7.1 holds.       |
+-------------------+----------------------+-----------------------------------+
| Fill and ray      | Beats offered on     | Never accepted at the same edge.  |
| ports             | both                 | The fill goes first, except as    |
|                   |                      | the row on the fill port below    |
|                   |                      | states.                           |
+-------------------+----------------------+-----------------------------------+
| A segment index   | Two fill writes      | The segment of the later accepted |
|                   |                      | beat stays. The segments of one   |
|                   |                      | beat have distinct indices.       |
+-------------------+----------------------+-----------------------------------+
| Column buses and  | Candidates of one    | Their order is free. No record    |
| tiles             | ray in one cycle     | depends on it.                    |
+-------------------+----------------------+-----------------------------------+
| A ray's best hit  | Tokens of one ray,   | Combined by the rule of section   |
|                   | in one cycle or in   | 12.10. The record does not depend |
|                   | any order            | on arrival order.                 |
+-------------------+----------------------+-----------------------------------+
| Hit port          | Records of different | Their order is free.              |
|                   | rays                 |                                   |
+-------------------+----------------------+-----------------------------------+
| Ray slots         | A header while all   | The header waits until a ray      |
|                   | 32 slots are held    | completes.                        |
+-------------------+----------------------+-----------------------------------+
| Open ray          | A header while a ray | The open ray is closed, then the  |
|                   | is open              | new one opens.                    |
+-------------------+----------------------+-----------------------------------+
| Open strand       | A first beat while a | The open strand is closed, then   |
|                   | strand is open       | the new one starts.               |
+-------------------+----------------------+-----------------------------------+
| Configuration     | Ring write and       | The write is applied only when    |
| registers         | traffic              | the core is idle (section 7.2).   |
+-------------------+----------------------+-----------------------------------+
| Fill port         | First fill beat held | The candidates go first.          |
|                   | by a pending write,  |                                   |
|                   | and candidates of    |                                   |
|                   | the open ray         |                                   |
+-------------------+----------------------+-----------------------------------+
| Configuration     | Ring write and core  | The reset wins. A write not yet   |
| registers         | reset                | applied is answered with an error |
|                   |                      | and has no effect.                |
+-------------------+----------------------+-----------------------------------+
| ``STATUS`` bit 0  | Core reset,          | A core reset and an applied       |
|                   | ``BANK_MAP`` write   | ``BANK_MAP`` write set it, a      |
|                   | and a clear          | clear resets it. Writes reach the |
|                   |                      | core one at a time, so only the   |
|                   |                      | core reset can meet a clear, and  |
|                   |                      | a clear during a core reset is    |
|                   |                      | answered with an error.           |
+-------------------+----------------------+-----------------------------------+
| Status counters   | Increments and a     | The read returns the value of one |
|                   | read                 | cycle between the core's receipt  |
|                   |                      | of the request and its response.  |
+-------------------+----------------------+-----------------------------------+
| Status counters   | Increments and a     | The reset clears them, and        |
|                   | core reset           | increments of dropped traffic are |
|                   |                      | lost.                             |
+-------------------+----------------------+-----------------------------------+
| Configuration     | Ring request within  | The request waits until the 128th |
| registers         | 128 cycles after a   | cycle and is then served (section |
|                   | core reset           | 9.4).                             |
+-------------------+----------------------+-----------------------------------+
| Ring node         | A request while the  | The new request is discarded with |
|                   | node holds one       | no response (section 9.2).        |
+-------------------+----------------------+-----------------------------------+
| ``ring_out_data`` | A forwarded frame    | The response starts only between  |
|                   | and the node's own   | input frames. A frame that starts |
|                   | response             | while the response is sent is     |
|                   |                      | discarded whole.                  |
+-------------------+----------------------+-----------------------------------+
| Crossing          | Ring reset and a     | The write is applied once or not  |
|                   | write waiting for    | at all, never in part (section    |
|                   | idle                 | 9.4).                             |
+-------------------+----------------------+-----------------------------------+

8. Registers
============

The configuration and status registers are in the core domain and are reached
through the register ring. They are listed in the table below.

+-------+-----------------+------------+--------+---------------------------------+
| Addr  | Name            | Access     | Reset  | Content                         |
+=======+=================+============+========+=================================+
| 0     | ``PATCH_SCALE`` | RW, idle   | 0      | [2:0] left shift of the radius  |
|       |                 |            |        | field                           |
+-------+-----------------+------------+--------+---------------------------------+
| 1     | ``BANK_MAP``    | RW, idle   | 0      | [1:0] bank mapping, in the      |
|       |                 |            |        | table below                     |
+-------+-----------------+------------+--------+---------------------------------+
| 2     | ``TILE_ENABLE`` | RW, idle   | 0xFF   | [7:0] bit t lets ``u_tile<t>``  |
|       |                 |            |        | receive pairs. 0 behaves as     |
|       |                 |            |        | 0xFF.                           |
+-------+-----------------+------------+--------+---------------------------------+
| 3     | ``STATUS``      | R, bit 0   | 0x1    | [0] patch undefined. [1] core   |
|       |                 | W1C        |        | busy, set when the core is not  |
|       |                 |            |        | idle.                           |
+-------+-----------------+------------+--------+---------------------------------+
| 4     | ``RAYS``        | R          | 0      | Records transferred on the hit  |
|       |                 |            |        | port                            |
+-------+-----------------+------------+--------+---------------------------------+
| 5     | ``CULLED``      | R          | 0      | Pairs culled                    |
+-------+-----------------+------------+--------+---------------------------------+
| 6     | ``REFINED``     | R          | 0      | Pairs that passed the cull, hit |
|       |                 |            |        | or miss                         |
+-------+-----------------+------------+--------+---------------------------------+
| 7     | ``HITS``        | R          | 0      | Records with the hit flag set,  |
|       |                 |            |        | transferred on the hit port     |
+-------+-----------------+------------+--------+---------------------------------+

The bank of a segment index i and its row in that bank follow ``BANK_MAP`` as
shown in the table below.

+------------+-----------------------------+---------------------------------+
| Value      | Bank                        | Row                             |
+============+=============================+=================================+
| 0          | i[2:0]                      | i[10:3]                         |
+------------+-----------------------------+---------------------------------+
| 1          | i[10:8]                     | i[7:0]                          |
+------------+-----------------------------+---------------------------------+
| 2          | i[2:0] XOR i[5:3]           | i[10:3]                         |
+------------+-----------------------------+---------------------------------+
| 3          | as 0                        | as 0                            |
+------------+-----------------------------+---------------------------------+

The access rules are the following:

- A write uses bits [7:0] of the write data and ignores bits [31:8]. A read
  returns the register's field zero-extended, so bits written above the field
  read as zero (a write of 0xF5 to ``PATCH_SCALE`` reads back 5). 3 for
  ``BANK_MAP`` and 0 for ``TILE_ENABLE`` read back as written.
- Writes to addresses 0 to 2 are applied when the core is idle (section 7.2).
  A write of 1 to ``STATUS`` bit 0 clears it at once. Writes to addresses 4 to
  7 are answered without error and have no effect.
- Addresses 8 to 15 are answered with the error flag, have no effect and read
  as zero.
- Reads are served without waiting for idle.
- The counters are 32 bits wide, wrap, and are cleared by a core reset. Once
  the traffic has drained, ``CULLED`` + ``REFINED`` equals the number of
  candidate indices accepted while a ray is open.

``STATUS`` bit 0 is set by a core reset and by every applied ``BANK_MAP``
write, whatever its value. It is a flag for software, and the block does not
act on it. A record is defined only when every segment that its ray reads was
written after the last core reset and the last applied ``BANK_MAP`` write.
A record that is not defined still carries its ray's tag and its zero fields.
Only its hit flag, t, u, index and normal are undefined.
``PATCH_SCALE`` applies to the pairs of every ray accepted after the write.
``TILE_ENABLE`` changes only which tiles receive pairs, and no record depends
on it.

9. Register ring
================

9.1 Frames
----------

The ring carries bytes, each qualified by its valid signal. A frame is six
bytes. A request frame is laid out as in the table below.

+------------+---------------------------------------------------------------+
| Byte       | Content                                                       |
+============+===============================================================+
| 0          | [7] 0 (request), [6:0] hop count                              |
+------------+---------------------------------------------------------------+
| 1          | [7] write, [6:4] ignored, [3:0] address                       |
+------------+---------------------------------------------------------------+
| 2 to 5     | Write data, least significant byte first. Ignored on reads.   |
+------------+---------------------------------------------------------------+

A response frame is laid out as in the table below.

+------------+---------------------------------------------------------------+
| Byte       | Content                                                       |
+============+===============================================================+
| 0          | 0x80                                                          |
+------------+---------------------------------------------------------------+
| 1          | [7] error, [6] write, [5:4] zero, [3:0] address               |
+------------+---------------------------------------------------------------+
| 2 to 5     | Read data, least significant byte first. Zero for writes and  |
|            | errors.                                                       |
+------------+---------------------------------------------------------------+

9.2 Node
--------

The node takes the six bytes of a frame as the next six bytes with
``ring_in_valid`` high. Cycles with ``ring_in_valid`` low may lie between them.
After a ring reset, the next valid byte is byte 0 of a frame.

- A request with a hop count other than 0 is forwarded with the hop count less
  one. Each byte leaves on ``ring_out_data`` one ``ring_clk`` cycle after it
  arrives.
- A request with hop count 0 is for this node, which consumes it, serves it in
  the core domain and sends its response. The response leaves in six
  consecutive cycles, and it starts only between input frames.
- A response frame is forwarded unchanged, one cycle after each byte.

The node holds one request at a time, from the first byte of a request with
hop count 0 until the last byte of its response has left. A request frame that
arrives meanwhile is discarded whole, whatever its hop count, and gets no
response. A response frame that starts while the node sends its own response
is discarded whole. The controller rule of section 9.3 excludes both.

9.3 Controller rule
-------------------

The ring has no flow control. The controller keeps at most one request
outstanding on the whole ring, and sends the next request only after the
response to the last one has come back or a time-out has passed. A ring reset
drops a request without a response, which is why the time-out is needed. The
response to a write to addresses 0 to 2 waits for the core to become idle, so
the time-out must exceed the longest ray or strand in transfer. After a
time-out the controller resets the ring before its next request, so that no
late response can follow, and reads the register back to learn whether the
write was applied.

After a ring reset the controller starts again with a whole frame. The node
takes the first valid byte after the release (section 10.2) as byte 0, and
its request handshake starts from idle, so the next request is served in the
ordinary way. A frame cut by the reset is not resumed, and bytes sent while
the ring reset is asserted are lost.

9.4 Crossing to the core
------------------------

A request that reaches the core domain is served once. The outcomes at each
reset are the following:

- A request that the core has not answered when a core reset begins, or that
  arrives during the core reset, is answered with the error flag and has no
  effect.
- A ring reset drops the ring side's request and sends no response. A write
  still waiting for idle in the core is then cancelled, if the fall of the
  request reaches the core before the core becomes idle. Otherwise the write
  has been applied. It is never applied in part.
- After the internal core reset ends, the core serves new requests from the
  128th cycle of ``clk`` on. A request that arrives earlier waits and is then
  served normally. The delay covers power-up, where the ring node's request is
  undefined until the ring reset has passed its own synchronizer, so both
  resets must be released together at power-up.

The crossing delays are given below in edges of each clock. Each synchronizer
takes one edge more when its first flop misses the change.

- A request whose last byte is sampled at ``ring_clk`` edge n raises the
  node's request after edge n + 1. The core sees it after the second ``clk``
  edge that follows. At the next ``clk`` edge the core answers a read or a
  write to addresses 3 to 15, and a write to addresses 0 to 2 becomes pending
  (section 7.2).
- The first byte of the response leaves the node after the fourth
  ``ring_clk`` edge after the core's answer, when no input frame is passing
  the node, because a response starts only between frames.

10. Resets
==========

10.1 Core reset
---------------

``rst_n`` is sampled by a two-stage synchronizer on ``clk``, both to assert
and to release the reset. Let edge 1 be the first rising edge of ``clk`` at
which the synchronizer samples ``rst_n`` low. In silicon this may be the
second edge after the fall of ``rst_n``. The sequence is the following:

- Beats transfer normally at edges 1 to 3.
- ``fill_ready``, ``ray_ready`` and ``hit_valid`` are low after edge 3.
- The internal core reset is asserted after edge 4, the tiles' ``rst_n``
  inputs fall after edge 5, and the tiles' internal reset follows after
  edge 6.

Every ray in flight when the internal reset is asserted is dropped without a
record, including a ray whose beats transfer at edges 1 to 3. The segments of
a fill beat accepted before the internal reset may or may not be written. A
record taken at or before edge 3 is delivered, and a record not yet taken when
``hit_valid`` falls is lost.

The ready and valid outputs fall from registers. The synchronizer's last
stage drives a port block register, one copy beside each port, which is set
one cycle before the internal reset and masks ``fill_ready``, ``ray_ready``
and ``hit_valid``. No port can therefore accept or offer a transfer while the
logic behind it is in reset, even for a reset of one cycle. The tiles receive
the reset through one register at the top and one of their own.

On release, let edge r1 be the first edge at which ``rst_n`` is sampled high.
The internal core reset and the port block are released after edge r4, and
the tiles' internal reset after edge r6. ``ray_ready`` rises after edge r5
without any further input, so a ray beat held valid from the first cycle
after ``rst_n`` rises is accepted at edge r6. ``fill_ready`` follows the rule
of section 7.3 and rises only once ``fill_valid`` is seen. A fill beat held
valid from the first cycle after ``rst_n`` rises counts as first sampled at
edge r5, the first edge out of reset, and is accepted at edge r8, unless
candidates accepted at edge r6 go first.
``hit_valid`` stays low until a ray completes. ``rst_n`` must stay low for at
least four cycles of ``clk``.

A core reset clears and keeps the state listed in the table below.

+--------------------------------------+--------------------------------------+
| Cleared                              | Kept                                 |
+======================================+======================================+
| Ray slots, candidate queue and every | SRAM contents                        |
| ray in flight, without a record      |                                      |
+--------------------------------------+--------------------------------------+
| Feeder strand state and history      | Ring node and ring-side snapshot     |
+--------------------------------------+--------------------------------------+
| Bank, crossbar and issue registers,  | Ring traffic, which continues        |
| tile credits (five per tile)         |                                      |
+--------------------------------------+--------------------------------------+
| Tiles, through their registered      |                                      |
| reset                                |                                      |
+--------------------------------------+--------------------------------------+
| Reduction, completion queue and hit  |                                      |
| output                               |                                      |
+--------------------------------------+--------------------------------------+
| Configuration to its defaults,       |                                      |
| counters to zero, ``STATUS`` bit 0   |                                      |
| set                                  |                                      |
+--------------------------------------+--------------------------------------+
| Core side of the crossing. An        |                                      |
| unanswered request gets an error.    |                                      |
+--------------------------------------+--------------------------------------+

10.2 Ring reset
---------------

``ring_rst_n`` is synchronized on ``ring_clk`` in the same way. Counting edges
of ``ring_clk`` as in section 10.1, ``ring_out_valid`` and ``ring_out_data``
are forced low after edge 3 by the ring's port block register, and the
internal ring reset is asserted after edge 4. Bytes that arrive at edge 4 or
later have no effect. Both hold until the internal ring reset is released
after edge r4, and the first valid byte sampled after that edge is byte 0 of
a frame. A request whose last byte arrived at edge 3 or earlier may reach the
core before the reset clears it, and section 9.4 gives its outcome.
``ring_rst_n`` must stay low for at least four cycles of ``ring_clk``.

A ring reset clears the ring node, its framing, the request it holds (with no
response) and the ring side of the crossing. The snapshot's data bits have no
reset. It keeps the configuration, the counters, the SRAMs and all core
traffic, and the fill, ray and hit ports keep working throughout. A write
waiting for idle ends as section 9.4 states.

10.3 Both resets
----------------

When both resets are asserted, each clears its own domain as above, and the
order in which they are asserted or released is free. Together they clear
everything except the SRAM contents and the snapshot's data bits.

10.4 After a core reset
-----------------------

After a core reset, the block accepts and discards ray beats until the next
header, and fill beats until the next beat with ``fill_first``. These beats
produce no record, no pair and no SRAM write. They are the leftovers of a ray
or a strand that the reset cut. The configuration is at its defaults and the
counters are zero.

10.5 Test mode
--------------

The reset synchronizers have no test bypass. Every register resets
synchronously, and the synchronizer flops are scanned like any other, so the
tester sets the internal resets through the chains. In ``capture`` a reset
port acts through the same sequence of edges as in ``func``. ``scan_mode``
selects no reset path, and the clock gates take their test enable from
``scan_en``.

11. Tile chu_tile
=================

11.1 Ports
----------

The ports of ``chu_tile`` are listed in the table below. Every port is
synchronous to ``clk``.

+---------------------+-------+-------+------------------------------------------+
| Port                | Dir   | Width | Function                                 |
+=====================+=======+=======+==========================================+
| ``clk``             | in    | 1     | Core clock                               |
+---------------------+-------+-------+------------------------------------------+
| ``rst_n``           | in    | 1     | Synchronous reset, active low,           |
|                     |       |       | registered at the top                    |
+---------------------+-------+-------+------------------------------------------+
| ``seg_valid``       | in    | 1     | A pair for this tile in this cycle       |
+---------------------+-------+-------+------------------------------------------+
| ``seg_points``      | in    | 256   | Bezier points B0 [63:0] to B3 [255:192], |
|                     |       |       | each in the layout of section 4.1        |
+---------------------+-------+-------+------------------------------------------+
| ``seg_index``       | in    | 11    | Segment index of the pair                |
+---------------------+-------+-------+------------------------------------------+
| ``seg_slot``        | in    | 5     | Ray slot of the pair                     |
+---------------------+-------+-------+------------------------------------------+
| ``seg_ray``         | in    | 182   | Ray record (section 11.3)                |
+---------------------+-------+-------+------------------------------------------+
| ``seg_credit``      | out   | 1     | One pulse for each input buffer entry    |
|                     |       |       | freed                                    |
+---------------------+-------+-------+------------------------------------------+
| ``res_valid``       | out   | 1     | Result token valid                       |
+---------------------+-------+-------+------------------------------------------+
| ``res_data``        | out   | 99    | Result token (section 11.4)              |
+---------------------+-------+-------+------------------------------------------+
| ``cfg_patch_scale`` | in    | 3     | ``PATCH_SCALE``                          |
+---------------------+-------+-------+------------------------------------------+
| ``cnt_culled``      | out   | 1     | One pulse for each culled pair           |
+---------------------+-------+-------+------------------------------------------+
| ``cnt_refined``     | out   | 1     | One pulse for each pair that passed the  |
|                     |       |       | cull                                     |
+---------------------+-------+-------+------------------------------------------+
| ``scan_en``         | in    | 1     | Scan shift enable                        |
+---------------------+-------+-------+------------------------------------------+
| ``scan_mode``       | in    | 1     | Test mode                                |
+---------------------+-------+-------+------------------------------------------+
| ``scan_in``         | in    | 4     | Scan chain inputs                        |
+---------------------+-------+-------+------------------------------------------+
| ``scan_out``        | out   | 4     | Scan chain outputs                       |
+---------------------+-------+-------+------------------------------------------+

11.2 Link rules
---------------

The tile has an input buffer of five entries, and the top holds one credit for
each free entry. After the tile's reset the top holds five credits. The top
raises ``seg_valid`` for one cycle for each pair, and only while it holds a
credit. The tile pulses ``seg_credit`` for one cycle when an entry leaves the
buffer for the cull, at most once every two cycles. The credit pulse reaches
the issue logic's counter directly, and a pair sent at once on that credit
is written into the buffer eight cycles after the edge at which the entry
left. Five credits therefore keep a tile busy at one pair every two cycles.

Every accepted pair yields exactly one result token. Tokens leave in any order,
at most one a cycle, and ``res_valid`` has no back-pressure. The top takes
every token in the cycle in which it is offered. ``cnt_culled`` and
``cnt_refined`` are one-cycle pulses, one for each pair.

``cfg_patch_scale`` changes only while the tile holds no pair, which the idle
rule at the top ensures, and the tile registers it once. The tile registers
``rst_n`` once and runs every unit from that register. While its reset is
asserted the tile holds ``seg_credit``, ``res_valid``, ``cnt_culled`` and
``cnt_refined`` low from the second edge at which it samples ``rst_n`` low, and
drops every pair it holds. The top keeps
``seg_valid`` low while ``rst_n`` is low and for at least one cycle after it
rises.

11.3 Ray record
---------------

The top derives the ray record of the table below once per ray (section 12.3)
and sends it on ``seg_ray`` beside every segment of the ray.

+---------+------------+----------------+-----------------------------------+
| Field   | Bits       | Format         | Meaning                           |
+=========+============+================+===================================+
| ox      | [17:0]     | signed integer | Origin along ray-space axis ax    |
+---------+------------+----------------+-----------------------------------+
| oy      | [35:18]    | signed integer | Origin along ray-space axis ay    |
+---------+------------+----------------+-----------------------------------+
| oz      | [53:36]    | signed integer | Origin along ray-space axis az    |
+---------+------------+----------------+-----------------------------------+
| l11     | [71:54]    | signed Q2.16   | Distance matrix, row 1 column 1   |
+---------+------------+----------------+-----------------------------------+
| l12     | [89:72]    | signed Q2.16   | Distance matrix, rows 1 and 2 off |
|         |            |                | the diagonal                      |
+---------+------------+----------------+-----------------------------------+
| l22     | [107:90]   | signed Q2.16   | Distance matrix, row 2 column 2   |
+---------+------------+----------------+-----------------------------------+
| kx      | [125:108]  | signed Q2.16   | Folded shear term of u            |
+---------+------------+----------------+-----------------------------------+
| ky      | [143:126]  | signed Q2.16   | Folded shear term of v            |
+---------+------------+----------------+-----------------------------------+
| sz      | [161:144]  | signed Q2.16   | sz of the header                  |
+---------+------------+----------------+-----------------------------------+
| tmax    | [179:162]  | unsigned       | tmax of the header                |
|         |            | integer        |                                   |
+---------+------------+----------------+-----------------------------------+
| kz      | [181:180]  | unsigned       | Axis az (0 to 2)                  |
+---------+------------+----------------+-----------------------------------+

11.4 Result token
-----------------

The tile returns one result token for each pair, laid out as in the table
below.

+------------+------------+--------------------------------------------------+
| Field      | Bits       | Content                                          |
+============+============+==================================================+
| slot       | [4:0]      | Ray slot of the pair                             |
+------------+------------+--------------------------------------------------+
| hit        | [5]        | The pair hit                                     |
+------------+------------+--------------------------------------------------+
| t          | [23:6]     | As in the hit record                             |
+------------+------------+--------------------------------------------------+
| u          | [39:24]    | As in the hit record                             |
+------------+------------+--------------------------------------------------+
| index      | [50:40]    | As in the hit record                             |
+------------+------------+--------------------------------------------------+
| nx         | [66:51]    | As in the hit record                             |
+------------+------------+--------------------------------------------------+
| ny         | [82:67]    | As in the hit record                             |
+------------+------------+--------------------------------------------------+
| nz         | [98:83]    | As in the hit record                             |
+------------+------------+--------------------------------------------------+

A culled pair and a pair that misses give a token with the hit flag clear and
every field zero except the slot.

12. Arithmetic
==============

12.1 Notation
-------------

In the formulas below, ``a >> n`` is floor(a / 2^n), an arithmetic right shift
that rounds toward minus infinity, and ``a << n`` is a times 2^n.
``clamp(a, lo, hi)`` is the nearest value to a within lo to hi. ``bitlen(a)`` is
the number of bits of a non-negative integer a without leading zeros
(bitlen(0) = 0). Every product and sum is exact. Every step after the feeder
rounds toward minus infinity unless this section says otherwise. Section 12.11
gives the range of each value.

12.2 Conversion
---------------

Each segment's four Catmull-Rom points P0 to P3 become four Bezier points
B0 to B3, component by component (x, y, z and radius alike):

::

    B0 = P1
    B1 = clamp(P1 + sixth(P2 - P0), lo, hi)
    B2 = clamp(P2 - sixth(P3 - P1), lo, hi)
    B3 = P2

    sixth(d) = rne(d * 10923, 16)

The bounds lo and hi are -131072 and 131071 for the coordinates and 0 and 1023
for the radius. The constant 10923 (0x2AAB) is 1/6 in Q1.16. The product is
formed from shifted terms without a multiplier ("Time-area efficient
multiplier-free recursive filter architectures for FPGA implementation",
section 2):

::

    e         = (d << 5) + (d << 3) + (d << 1) + d
    d * 10923 = (d << 14) - (e << 7) + e

``rne(p, 16)`` drops the 16 fraction bits of p and rounds to nearest, with a
remainder of exactly one half rounded to the even result. The table below gives
cases for verification.

+---------------------------------------------+------------------------------+
| Input                                       | Result                       |
+=============================================+==============================+
| sixth(32768), exact value 5461.5            | 5462                         |
+---------------------------------------------+------------------------------+
| sixth(98304), exact value 16384.5           | 16384                        |
+---------------------------------------------+------------------------------+
| sixth(-32768), exact value -5461.5          | -5462                        |
+---------------------------------------------+------------------------------+
| x of P0 = -131072, P1 = P2 = 131071         | B1 = 131071 (174763 before   |
|                                             | saturation)                  |
+---------------------------------------------+------------------------------+
| radius of P0 = 0, P1 = P2 = 1023            | B1 = 1023 (1194 before       |
|                                             | saturation)                  |
+---------------------------------------------+------------------------------+
| radius of P0 = 1023, P1 = P2 = 0            | B1 = 0 (-171 before          |
|                                             | saturation)                  |
+---------------------------------------------+------------------------------+

12.3 Ray record
---------------

The top derives the ray record from the header once per ray. A shear alone
does not preserve distance, so the shear is followed by a 2 x 2 matrix L that
restores the perpendicular distance from the ray, and both are folded into
the record:

::

    sx' = clamp(sx, -65536, 65536)
    sy' = clamp(sy, -65536, 65536)
    q   = sx'*sx' + sy'*sy'
    g   = G[min(255, q >> 25)]
    gx  = (g * sx') >> 16
    gy  = (g * sy') >> 16
    k   = 65536 + ((g * (q >> 16)) >> 16)

    l11 = 65536 + ((gx * sx') >> 16)
    l12 = (gx * sy') >> 16
    l22 = 65536 + ((gy * sy') >> 16)
    kx  = (k * sx') >> 16
    ky  = (k * sy') >> 16

The origin fields are the header's origin components along ax, ay and az
(section 5.1). sz and tmax are copied, and kz is az.

In real numbers, with s = (sx, sy) and q = s.s, L = I + g(q) s s^T with
g(q) = (1/sqrt(1 + q) - 1) / q, so that L^2 = I - s s^T / (1 + q). Distances
measured with L after the shear equal perpendicular distances from the ray.
The factor k = 1 + g(q) q = 1/sqrt(1 + q) gives the folded shear terms
kx = k sx and ky = k sy. The table G holds 256 entries of g in Q0.16, each
taken at the middle of its interval of q:

::

    G[i] = floor(65536 * g((i + 0.5) / 128) + 0.5),   i = 0 to 255

Every entry lies at least 0.0001 from a rounding boundary, so the entries do
not depend on how the formula is evaluated. The first and last entries are
G[0] = -32672 and G[255] = -13864. For example, sx = sy = 65536 gives
q = 2^33, G[255], l11 = l22 = 51672, l12 = -13864 and kx = ky = 37808.

12.4 Transform
--------------

Each Bezier point (x, y, z, r) of a pair is moved into ray space with the
ray record and ``PATCH_SCALE``:

::

    dx = B[ax] - ox
    dy = B[ay] - oy
    dz = B[az] - oz
    u  = (l11*dx + l12*dy - kx*dz) >> 16
    v  = (l12*dx + l22*dy - ky*dz) >> 16
    w  = (sz*dz) >> 16
    r' = r << PATCH_SCALE

B[ax] is the component of the point along the ray-space axis ax. u and v are
the point's offset from the ray, and w its ray-space distance. Because the
record folds the matrix L into every term, u and v measure true perpendicular
distance (to within the rounding of G), so the cull (section 12.5) and the hit
test (section 12.8) compare them with the radius directly. w keeps the
header's own scale sz and is not corrected.

12.5 Cull
---------

With rmax the largest r' of the four points, a pair is culled when any of the
following holds:

- the smallest u is above rmax, or the largest u is below -rmax
- the smallest v is above rmax, or the largest v is below -rmax
- the largest w is below 0, or the smallest w is above tmax

A culled pair returns a token with the hit flag clear (section 11.4).

12.6 Normalization and f coefficients
-------------------------------------

The secant units search the function f(t) = u(t) u'(t) + v(t) v'(t), whose zero
is the closest approach of the curve to the ray. The eight values u0 to u3 and
v0 to v3 of the pair are first shifted right together by a common shift s, and
the coefficients of f are formed from the normalized points nu and nv:

::

    s    = max(0, bitlen(max |u_k|, |v_k|) - 13)
    nu_k = u_k >> s,   nv_k = v_k >> s,   k = 0 to 3

    a  = P(nu0, nu1, nu2, nu3)
    b  = P(nv0, nv1, nv2, nv3)

    P(p0, p1, p2, p3) = (p0,
                         3 (p1 - p0),
                         3 (p0 - 2 p1 + p2),
                         p3 - p0 + 3 (p1 - p2))

    C0 = a1 a0 + b1 b0
    C1 = 2 (a2 a0 + b2 b0) + a1 a1 + b1 b1
    C2 = 3 (a3 a0 + b3 b0 + a2 a1 + b2 b1)
    C3 = 4 (a3 a1 + b3 b1) + 2 (a2 a2 + b2 b2)
    C4 = 5 (a3 a2 + b3 b2)
    C5 = 3 (a3 a3 + b3 b3)

    s2 = max(0, bitlen(max |C_k|) - 17)
    c_k = C_k >> s2,   k = 0 to 5

P gives the power-basis coefficients of a Bezier cubic. The shift s keeps at
most 13 magnitude bits in the largest of the eight values, so nu and nv fit 14
signed bits, and s2 keeps the coefficients c0 to c5 within 18 signed bits. The
normalized points and s travel with the pair to the hit test (section 12.8).

12.7 Secant
-----------

The parameter t is in Q1.14, so 0 to 16384 spans the segment. f is evaluated
by Horner's rule:

::

    acc = c5
    repeat for k = 4, 3, 2, 1, 0:   acc = ((acc * t) >> 14) + c_k
    f(t) = acc

The search starts from t = 0, with f(0) = c0, and t = 16384, and makes six
passes. Each pass evaluates f at the current t and computes the next t from
the previous and the current point:

::

    df = f_cur - f_prev
    dt = t_cur - t_prev

    when df = 0:
        t_next = t_cur                                    (hold)
    otherwise:
        lead   = bitlen(|df|) - 1
        m      = |df| << (15 - lead)     if lead <= 15
                 |df| >> (lead - 15)     otherwise
        rcp    = R[(m >> 8) - 128]
        ratio  = min((|f_cur| * rcp) >> (2 + lead), 131071)
        step   = (ratio * |dt|) >> 14
        up     = (f_cur < 0) XOR (df < 0) XOR (dt < 0)
        t_next = clamp(t_cur + step, 0, 16384)   if up
                 clamp(t_cur - step, 0, 16384)   otherwise

t moves up when an odd number of the three conditions hold, because the
secant correction -f_cur dt / df is then positive. The pass then moves on with
t_prev = t_cur, f_prev = f_cur and t_cur = t_next. The result t is the t_next
of the sixth pass.

The mantissa m holds the leading one of abs(df) at bit 15, and bits 14 to 8
select one of 128 reciprocal entries taken at the middle of their interval:

::

    R[i] = floor(2^31 / (32768 + 256 i + 128)),   i = 0 to 127

R[0] = 65280 and R[127] = 32832. The ratio is abs(f_cur / df) in Q3.14,
saturated at 131071.

Two rules keep the search defined in ordinary traffic. When df is zero, t holds
its value for that pass. This happens for a straight segment crossing the ray,
whose f is linear, so that once a pass lands on its zero the later passes see
the same t and f. Every new t is clamped to 0 to 16384. This happens when the
closest approach lies beyond an end of the segment, for example with
f(0) = -10 and f(1) = -4, whose first secant step gives t = 1.67. The clamped
t = 16384 then holds, because f repeats.

12.8 Hit test
-------------

At the final t, the hit test evaluates four cubics. U and V come from the
normalized points of section 12.6, W from the values w0 to w3 of section 12.4,
and the radius from the raw 10-bit radius fields r0 to r3 of B0 to B3, before
``PATCH_SCALE`` is applied:

::

    (a0, a1, a2, a3) = P(p0, p1, p2, p3)
    acc = a3
    repeat for k = 2, 1, 0:   acc = ((acc * t) >> 14) + a_k
    cubic(p, t) = acc

    U  = cubic(nu, t)
    V  = cubic(nv, t)
    W  = cubic(w, t)
    Rt = cubic(r, t) << PATCH_SCALE

The pair hits when both of the following hold:

::

    ((U*U + V*V) << 2s) <= Rt*Rt
    0 <= W <= tmax

The shift 2s returns the squared distance of the normalized points to the scale
of the radius. Horner's steps round down, so cubic(r, t) can be as low as -2,
and Rt is squared as a signed value. A hit gives the token fields t = W,
u = min(65535, t << 2), index from the pair and the normal of section 12.9.

12.9 Normal
-----------

The normal is the ray-space offset from the curve's axis toward the ray at the
closest approach:

::

    n = N15(-U, -V, 0)

``Nk(values)`` shifts every value right by
max(0, bitlen(largest magnitude) - k), so the result fits k + 1 signed bits.
U and V lie within -8194 to 8191 (section 12.11), so N15 never shifts here and
n = (-U, -V, 0). The components of n are nx, ny and nz of the token, and nz is
always zero.

12.10 Closest hit and tie
-------------------------

A ray's record holds its best token. A token replaces the best one when it has
the hit flag set and the best one has not. When both have it, the token
replaces the best one if its t is smaller, or if its t is equal and its
segment index is lower. Two tokens of one ray with equal t and index come from
the same segment and are identical. The same rule holds in the model and in
every merge of the reduction, so the record never depends on the order in
which tokens arrive.

12.11 Value ranges
------------------

The values of the arithmetic stay within the ranges in the table below for
every input, so no step wraps.

+-----------------------------+--------------------------+-------------------+
| Value                       | Range                    | Width             |
+=============================+==========================+===================+
| Coordinates of points and   | -131072 to 131071        | 18 signed         |
| of B0 to B3                 |                          |                   |
+-----------------------------+--------------------------+-------------------+
| dx, dy, dz                  | -262143 to 262143        | 19 signed         |
+-----------------------------+--------------------------+-------------------+
| l11 and l22, l12, kx and ky | 0.70 to 1.0, -0.22 to    | 18 signed Q2.16   |
|                             | 0.22, -0.71 to 0.71      |                   |
+-----------------------------+--------------------------+-------------------+
| u, v, w                     | within -2^20 to 2^20 - 1 | 21 signed         |
+-----------------------------+--------------------------+-------------------+
| r'                          | 0 to 130944              | 17 unsigned       |
+-----------------------------+--------------------------+-------------------+
| Shift s                     | 0 to 8                   | 4 unsigned        |
+-----------------------------+--------------------------+-------------------+
| nu_k, nv_k                  | -8192 to 8191            | 14 signed         |
+-----------------------------+--------------------------+-------------------+
| c0 to c5                    | -131072 to 131071        | 18 signed         |
+-----------------------------+--------------------------+-------------------+
| f(t)                        | -786432 to 786432        | 21 signed         |
+-----------------------------+--------------------------+-------------------+
| t                           | 0 to 16384               | 15 unsigned Q1.14 |
+-----------------------------+--------------------------+-------------------+
| Reciprocal entries          | 32832 to 65280           | 16 unsigned       |
+-----------------------------+--------------------------+-------------------+
| ratio                       | 0 to 131071              | 17 unsigned       |
+-----------------------------+--------------------------+-------------------+
| U, V                        | -8194 to 8191            | 15 signed         |
+-----------------------------+--------------------------+-------------------+
| cubic(r, t)                 | -2 to 1023               | 11 signed         |
+-----------------------------+--------------------------+-------------------+
| Rt                          | -256 to 130944           | 18 signed         |
+-----------------------------+--------------------------+-------------------+
| (U*U + V*V) << 2s           | 0 to 2^44 - 1            | 44 unsigned       |
+-----------------------------+--------------------------+-------------------+
| Rt*Rt                       | 0 to 17146331136         | 34 unsigned       |
+-----------------------------+--------------------------+-------------------+
| Normal components nx and ny | -8191 to 8194, nz is 0   | 16 signed field   |
+-----------------------------+--------------------------+-------------------+

13. Saturation, rounding and wrapping
=====================================

Every place where a value saturates, rounds other than toward minus infinity,
or wraps is listed in the table below.

+----------------------------------+-----------------------------------------+
| Value                            | Rule                                    |
+==================================+=========================================+
| sixth(d) in the conversion       | Round half to even                      |
+----------------------------------+-----------------------------------------+
| B1 and B2 coordinates            | Saturate to -131072 to 131071           |
+----------------------------------+-----------------------------------------+
| B1 and B2 radius                 | Saturate to 0 to 1023                   |
+----------------------------------+-----------------------------------------+
| sx and sy                        | Clamped to -65536 to 65536 (-1.0 to     |
|                                  | 1.0)                                    |
+----------------------------------+-----------------------------------------+
| Index into G                     | Saturates at 255                        |
+----------------------------------+-----------------------------------------+
| G and R entries                  | Computed once, G rounds half up, R      |
|                                  | rounds down                             |
+----------------------------------+-----------------------------------------+
| Secant ratio                     | Saturates at 131071                     |
+----------------------------------+-----------------------------------------+
| Secant t                         | Clamped to 0 to 16384 after every pass  |
+----------------------------------+-----------------------------------------+
| Token and record u               | Saturates at 65535 (t = 16384 gives     |
|                                  | 65535)                                  |
+----------------------------------+-----------------------------------------+
| Candidate count                  | Above 12 taken as 12                    |
+----------------------------------+-----------------------------------------+
| perm                             | 3 taken as 2                            |
+----------------------------------+-----------------------------------------+
| ``BANK_MAP``                     | 3 behaves as 0                          |
+----------------------------------+-----------------------------------------+
| ``TILE_ENABLE``                  | 0 behaves as 0xFF                       |
+----------------------------------+-----------------------------------------+
| Segment index of a strand        | Wraps modulo 2048                       |
+----------------------------------+-----------------------------------------+
| Status counters                  | Wrap modulo 2^32                        |
+----------------------------------+-----------------------------------------+
