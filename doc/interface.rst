Interface
=========

Applique-CRM (``crm``) takes three color lanes of 12-bit intensity, one pixel
per lane per ``clk`` cycle, and returns for each pixel a 24-bit subfield
pattern for the bit-plane formatter. Tables and settings are loaded through a
daisy-chained register ring on its own clock. This document gives everything
that you can see at the ports and registers, and is the reference for the
testbench and the reference model.

Ports
-----

==================== === ===== ============ ==============================================
Port                 Dir Width Clock        Function
==================== === ===== ============ ==============================================
``clk``              in  1                  Core clock, 200 to 1,188 MHz
``rst_n``            in  1     async        Core reset, active low
``pix_in_valid``     in  1     ``clk``      A pixel for all three lanes
``pix_in_sof``       in  1     ``clk``      First pixel of a field
``pix_in_eol``       in  1     ``clk``      Last pixel of a line
``pix_in_intensity`` in  36    ``clk``      Lane k in bits 12k+11:12k
``pix_in_motion``    in  12    ``clk``      Lane k in bits 4k+3:4k
``code_out_valid``   out 1     ``clk``      A pixel's patterns are on the bus
``code_out_data``    out 72    ``clk``      Lane k pattern in bits 24k+23:24k
``ring_clk``         in  1                  Ring clock, 100 MHz
``ring_rst_n``       in  1     async        Ring reset, active low
``ring_in_valid``    in  1     ``ring_clk`` Frame offered by the previous hop
``ring_in_ready``    out 1     ``ring_clk`` Frame taken
``ring_in_data``     in  56    ``ring_clk`` Frame
``ring_out_valid``   out 1     ``ring_clk`` Frame offered to the next hop
``ring_out_ready``   in  1     ``ring_clk`` Frame taken by the next hop
``ring_out_data``    out 56    ``ring_clk`` Frame
``scan_en``          in  1                  Scan shift enable
``scan_mode``        in  1                  Scan test mode
``scan_in``          in  8                  Scan chain inputs
``scan_out``         out 8                  Scan chain outputs, 0 while ``scan_en`` is low
==================== === ===== ============ ==============================================

In functional operation ``scan_en`` and ``scan_mode`` are held at 0.
``pix_in_*`` is sampled at each rising edge of ``clk``. ``ring_in_*`` and
``ring_out_ready`` are sampled at each rising edge of ``ring_clk``. A ring
frame moves when valid and ready are both high at a rising edge. At each ring
port, a frame once offered stays unchanged, with valid high, until it moves.

Pixel stream
------------

A pixel is taken at every rising edge of ``clk`` at which ``pix_in_valid`` is
high and the core is not in reset. There is no back-pressure. Gaps of any
length may appear between pixels, and a gap changes nothing.

The core keeps three stream counters, common to the lanes and changed only by
taken pixels:

- column ``x`` (12 bits): 0 for a pixel with ``pix_in_sof``, 0 for the pixel
  after one with ``pix_in_eol``, otherwise one more than for the previous
  pixel;
- row ``y``: 0 for a pixel with ``pix_in_sof``, one more than the previous
  pixel's for the pixel after one with ``pix_in_eol``, otherwise unchanged;
- field number ``F`` (2 bits): the number of pixels with ``pix_in_sof``
  taken since the end of the core reset, this one included, modulo 4. The
  first field after reset therefore has ``F`` = 1.

After a core reset the first pixel has ``x`` = 0 and ``y`` = 0. The length
of row ``y``, ``len(y)``, is ``x + 1`` of its pixel with ``pix_in_eol``.
Lines must be 16 to 4,096 pixels long. A field begins with a pixel that has
``pix_in_sof`` and the previous line ends with ``pix_in_eol``. Lines and
fields may follow each other with no gap.

Output
------

Every taken pixel gives one output cycle. The latency is 14 cycles: for a
pixel taken at rising edge n, ``code_out_valid`` is high and
``code_out_data`` holds its patterns between edge n+13 and edge n+14, so
that the formatter samples them at edge n+14. In every other cycle
``code_out_valid`` is low and ``code_out_data`` is 0. A lane that did not
process the pixel puts 0 in its 24 bits.

Lanes
-----

Each lane has an enable bit (register ``control``). A lane becomes active at
a taken pixel with ``pix_in_sof`` while its enable is set, and that pixel is
its first. It stays active until its enable is cleared or a core reset. An
active lane processes every taken pixel. Clearing the enable stops the lane
at once. Pixels already taken finish normally, and later pixels are not
processed. An enable write takes effect at one ``clk`` edge between the
``ring_clk`` edge at which its request moves at ``ring_in`` and the one at
which its response is first offered at ``ring_out``.

A lane is idle when its enable is clear, it is not active, and none of its
pixels is still in the pipeline. Only an idle lane carries out table accesses
and register writes other than ``control``.

Per-pixel function
------------------

A processed pixel of lane k has intensity ``I`` (12 bits) and motion ``M``
(4 bits). All values below are unsigned unless stated.

Window
~~~~~~

Let ``v(r, c)`` be ``I[11:4]`` of the lane's pixel at row ``r`` and column
``max(c, 0)`` of the current field. For the current pixel at ``(x, y)`` the
window is ``w[i][j]`` for ``i, j`` in 0 to 2, row ``y-2+i`` and column
``x-2+j``, with these substitutions for the two rows above:

- row ``y-1`` uses ``v(y, c)`` instead if ``y < 1`` or
  ``max(c, 0) >= len(y-1)``;
- row ``y-2`` uses ``v(y, c)`` instead if ``y < 2`` or
  ``max(c, 0) >= min(len(y-2), len(y-1))``.

The gradient magnitude is ``G = |gx| + |gy|`` (11 bits) with the Sobel sums
(signed)::

  gx = (w[0][2] + 2 w[1][2] + w[2][2]) - (w[0][0] + 2 w[1][0] + w[2][0])
  gy = (w[2][0] + 2 w[2][1] + w[2][2]) - (w[0][0] + 2 w[0][1] + w[0][2])

Mask
~~~~

The gradient class ``gc`` is the number of the thresholds ``gradient_threshold_0``
to ``_2`` that ``G`` is greater than or equal to (0 to 3). The motion class
``mc`` is the number of the thresholds in ``motion_thresholds`` that ``M`` is
greater than or equal to. The permitted mask ``p`` is entry ``4 mc + gc`` of
the mask table, with bit 0 forced to 1. Bit j permits set j.

Candidates
~~~~~~~~~~

The block is built with six candidate sets (parameter ``NUM_SETS``, 6 to 8).
Sets 6 and 7 do not exist: their mask bits and table fields are ignored, and
they are never chosen. The level-table word and the code-table word at address
``b = I[11:4]`` hold set j in bits ``16j+15:16j``:

============ ============== ====================
Table        Bits of entry  Field
============ ============== ====================
level        7:0            lower level ``L_j``
level        15:8           step ``T_j``
code         7:0            lower code ``C0_j``
code         15:8           upper code ``C1_j``
============ ============== ====================

For each set: step ``S_j = 16 T_j``, residual ``r_j = I - 16 L_j`` clipped to
``0 <= r_j <= S_j``, and cost ``c_j = min(4095, (r_j (S_j - r_j)) >> 4)``.

Set choice
~~~~~~~~~~

Each lane has a state ``s``, the set chosen for its previous processed pixel.
It is 0 before the lane's first pixel. With the penalty ``P`` (register
``penalty``), each permitted set j scores ``c_j + P`` if ``j != s`` and
``c_j`` if ``j == s``. The chosen set ``k`` has the lowest score, ties going
to ``s``, then to the lowest index. ``s`` becomes ``k``. ``s`` carries across
lines and fields and through gaps in the stream.

Dither and code
~~~~~~~~~~~~~~~

The threshold ``t`` is byte ``x[2:0]`` (bits ``8x[2:0]+7:8x[2:0]``) of the
dither-table word at address ``32 F + 2 y[3:0] + x[3]``. The code is ``C1_k``
if ``256 r_k > t S_k``, else ``C0_k``.

Pattern
~~~~~~~

The output pattern is bits 23:0 of pattern-table word ``code[7:1]`` if
``code[0]`` is 0, else bits 55:32 of that word.

Register ring
-------------

Frames
~~~~~~

====== ========== ==================================================================
Bits   Field      Values
====== ========== ==================================================================
55:54  kind       0 write request, 1 read request, 2 write response, 3 read response
53:52  status     0 ok, 1 busy, 2 no such address, 3 core in reset
51:48  station    this block answers frames with ``RING_STATION`` (default 0)
47:46  lane       0 to 2, or 3 for the common registers
45:43  region     0 registers, 1 level table, 2 code table, 3 dither table, 4 pattern table
42:32  index      register number, or ``{word, sub-word}`` of a table
31:0   data       write data, or read data in a response
====== ========== ==================================================================

Requests carry status 0. Responses and frames for other stations pass
through the block unchanged, in order. A request for this station is
answered with a response in its place in the ring: the same frame with the
response kind, the status below and, in a read response, the data read (0
unless the status is ok). A write response returns the written data. The
station serves one request at a time and holds ``ring_in_ready`` low until
the response has been handed to its output stage.

Count the ``ring_clk`` edge at which a request moves at ``ring_in`` as edge 0.
With ``ring_out_ready`` high, ``ring_out_valid`` is high for its response at
edge 3 if the station answers the request itself. A request that crosses to a
lane is answered by edge 8 with ``clk`` at 1,188 MHz (edge 6 in the usual
case) and by edge 13 with ``clk`` at 200 MHz. The extra edges come from
the slower ``clk``, from synchronizers that resolve late and from a lane whose
acknowledge of the previous request has not yet been seen low.

Registers
~~~~~~~~~

Lane registers (lane 0 to 2, region 0). They are 0 after a core reset. Bits
not listed read as 0 and are ignored on write.

===== ======================== ====== ==================================================
Index Name                     Bits   Function
===== ======================== ====== ==================================================
0     ``control``              0      enable (read and write)
..                             1      active (read only)
..                             2      idle (read only)
1     ``penalty``              10:0   switching penalty ``P``
2     ``gradient_threshold_0`` 10:0   first gradient threshold
3     ``gradient_threshold_1`` 10:0   second gradient threshold
4     ``gradient_threshold_2`` 10:0   third gradient threshold
5     ``motion_thresholds``    11:0   thresholds 0, 1 and 2 in bits 3:0, 7:4 and 11:8
8-11  ``mask_table``           31:0   entry ``4(index-8)+m`` in bits ``8m+7:8m``
===== ======================== ====== ==================================================

Common registers (lane 3, region 0):

===== ================== ===========================================
Index Name               Function
===== ================== ===========================================
0     ``identification`` reads ``0x43524D01``; writes are refused
===== ================== ===========================================

Tables
~~~~~~

Each lane has four tables. A table word is written or read as 32-bit
sub-words, sub-word j holding bits ``32j+31:32j``.

====== ======= ===== ========= ========= ==============================
Region Table   Words Word bits Sub-words Index
====== ======= ===== ========= ========= ==============================
1      level   256   128       4         ``{word[7:0], sub-word[1:0]}``
2      code    256   128       4         ``{word[7:0], sub-word[1:0]}``
3      dither  128   64        2         ``{word[6:0], sub-word[0]}``
4      pattern 128   64        2         ``{word[6:0], sub-word[0]}``
====== ======= ===== ========= ========= ==============================

A read of any sub-word reads the word from the table and returns that
sub-word. A write of a lower sub-word is staged in the station under a tag of
lane, region and word, with one valid bit per sub-word: if the tag differs
from the staged one, the staging restarts with this sub-word alone. A write
of the highest sub-word writes the whole word only if all lower sub-words are
staged under its tag. After every write of a highest sub-word, whatever its
answer, the staging is empty. Reads, register writes, frames for other
stations, and writes answered by check 1 or 2 under Answers leave the staging
unchanged. So you write a word with its highest sub-word last, and a write to
another word in between makes the word fail. Table contents survive both
resets and are unknown at power-up.

Answers
~~~~~~~

The station answers in this order of checks:

1. Lane 3: index 0 of region 0 read gives ok and the identification;
   anything else gives no such address.
2. Region above 4, a register index not in the table above, or a table index
   of 1,024 or more (level and code) or 256 or more (dither and pattern):
   no such address.
3. A write of a lower table sub-word: staged, ok, whatever the state of the
   lane or the core.
4. A write of a highest sub-word whose lower sub-words are not all staged
   under its tag: no such address, nothing written.
5. The core is in reset, as far as the station has seen: core in reset.
6. Otherwise the request crosses to the lane. A read of a register, and a
   write of ``control``, are always carried out: ok. A table read, a table
   word write or any other register write is carried out in an idle lane
   (ok) and refused in a lane that is not idle (busy, nothing changed).

A request that crossed to the lane and meets a core reset before its answer
is seen is answered core in reset. Such a write may or may not have taken
effect, so a word write answered core in reset is repeated whole, starting
from its lowest sub-word.

Resets
------

Each reset input is asynchronous and is synchronized, both its assertion and
its release, by two flip-flops in its own domain. Each must be held low for
at least 40 ns. That covers four ``ring_clk`` cycles, so that the station
always sees a core reset. ``clk`` may run at any frequency from 200 MHz up to
1,188 MHz, so 40 ns also covers at least eight ``clk`` cycles.
While ``scan_mode`` is high the synchronizers are bypassed.

Core reset (``rst_n``)
~~~~~~~~~~~~~~~~~~~~~~

The core enters reset at the second or third rising edge of ``clk`` after
``rst_n`` falls and leaves it at the second or third after ``rst_n`` rises.
In reset:

- no pixel is taken, ``code_out_valid`` is low and ``code_out_data`` is 0;
- every lane's pipeline is emptied, its enable, active bit and state are
  cleared, and all lane registers return to 0;
- the stream counters return to 0;
- table contents are kept;
- requests that the station sends to a lane are answered core in reset.

The first pixel taken after reset may be the one sampled at the third rising
edge of ``clk`` after ``rst_n`` rises. After a core reset every lane is
disabled, so its outputs are 0 until it is enabled again and a field starts.

Ring reset (``ring_rst_n``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The station enters reset at the second or third rising edge of ``ring_clk``
after ``ring_rst_n`` falls and leaves it at the second or third after
``ring_rst_n`` rises. In reset ``ring_in_ready`` and ``ring_out_valid``
are low, every frame held in the station is dropped without an answer, and
the staging is emptied. The core is not reset: a request already handed to a
lane may or may not be carried out. After the reset the station takes no
frame until it sees every lane's acknowledge low. ``ring_in_ready`` rises one
or two ``ring_clk`` cycles after the station leaves reset with ``clk`` at
1,188 MHz, and at most five cycles after with ``clk`` at 200 MHz.

Both resets together
~~~~~~~~~~~~~~~~~~~~

Each domain behaves as above. After both end, the block is as after power-up
except that table contents are kept.

Order of events
---------------

- Table access against pixel traffic: a table access is carried out only in
  an idle lane, so it never meets a pixel on one SRAM.
- Enable write against start of field: if the enable is set before the
  ``pix_in_sof`` pixel reaches the lane, the lane becomes active at that
  field, otherwise at the next. Enable writes and table accesses share the
  lane's one request path, so a table access cannot meet an activation.
- Two requests to one lane: the station serves one request at a time, in
  ring order.
- Sub-words of one word: see Tables. Only the highest sub-word writes.
- Core reset against a ring transfer: see Answers.
