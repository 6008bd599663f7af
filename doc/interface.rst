Interface
=========

The encoder has three ports: a pixel input on ``clk``, a bitstream output
on ``clk``, and a register port on ``cfg_clk``. Both blocks, ``dsce`` and
its 1,024-pixel derivative ``dsce_1k``, have the ports, registers and
timing of this chapter. They differ only in the widest slice and in the
register ``MAX_WIDTH``, as given below. The two clocks are
asynchronous. Every input is sampled on the rising edge of its clock, and
every output changes only just after a rising edge.

Ports
-----

=====================  =====  =====  ======  ===================================
port                   dir    width  clock   meaning
=====================  =====  =====  ======  ===================================
``clk``                in     1              core clock, 941 ps
``rst_n``              in     1      async   core reset, active low
``pix_valid``          in     1      clk     a pixel is presented
``pix_data``           in     30     clk     R [29:20], G [19:10], B [9:0]
``pix_line_start``     in     1      clk     first pixel of a line
``pix_slice_start``    in     1      clk     first pixel of a slice
``bs_valid``           out    1      clk     ``bs_data`` holds a word
``bs_data``            out    64     clk     bitstream word, first bit in bit 63
``bs_slice_end``       out    1      clk     last word of a slice
``cfg_clk``            in     1              register port clock, 5 ns
``cfg_rst_n``          in     1      async   register port reset, active low
``cfg_req``            in     1      cfg     request, four-phase
``cfg_write``          in     1      cfg     write when high
``cfg_addr``           in     12     cfg     byte address, [1:0] ignored
``cfg_wdata``          in     32     cfg     write data
``cfg_ack``            out    1      cfg     acknowledge
``cfg_rdata``          out    32     cfg     read data, valid while ``cfg_ack``
``scan_en``            in     1              scan shift enable, 0 in use
``scan_in``            in     8              scan chain inputs
``scan_out``           out    8              scan chain outputs, 0 while
                                             ``scan_en`` is 0
=====================  =====  =====  ======  ===================================

``pix_line_start`` and ``pix_slice_start`` are read only with ``pix_valid``,
and ``pix_slice_start`` must come with ``pix_line_start``.

Registers
---------

Addresses are byte addresses. Unlisted addresses read as zero and ignore
writes. Bits outside a field read as zero.

=======  ====================  ======  ============  ============================
address  name                  access  reset         fields
=======  ====================  ======  ============  ============================
0x000    ``ID``                RO      0x44534345    identification
0x004    ``CTRL``              RW      0x1           [0] ``ENABLE``, [1] ``BPP8``
0x008    ``SLICE_WIDTH``       RW      64            [11:3] width / 8
0x00C    ``SLICE_HEIGHT``      RW      16            [12:1] height / 2
0x010    ``RC_BUFFER_SIZE``    RW      4096          [15:0] ``B`` in bits
0x014    ``RC_INIT_FULLNESS``  RW      2048          [15:0] initial fullness
0x018    ``RC_QP_SHIFT``       RW      8             [3:0]
0x01C    ``STATUS``            W1C     0             [0] ``RATE_ERROR``,
                                                     [1] ``LINE_ERROR``,
                                                     [2] ``SLICE_SKIPPED``
0x020    ``BLOCK_COUNT``       RO      0             blocks coded since reset,
                                                     wrapping at 2**32
0x02C    ``MAX_WIDTH``         RO      1024          widest slice in pixels;
                                                     ``dsce_1k`` only, unmapped
                                                     in ``dsce``
=======  ====================  ======  ============  ============================

``MAX_WIDTH`` exists in ``dsce_1k`` alone. ``dsce`` leaves 0x02C unmapped,
so there it reads as zero and ignores writes like every unlisted address,
and a driver tells the blocks apart by reading it.

The reset values form a working setting, so a slice can be coded straight
after a core reset without any register access.

The width must lie in 64 to 2048 in ``dsce`` and in 64 to 1024 in
``dsce_1k``, the height in 2 to 4096, ``B`` must be at least 1024 and the
initial fullness from 32 to ``B - 512``. Other settings give an unspecified
bitstream, except a width above 1024 or a width field of zero in
``dsce_1k``, which stops the slice (section Wide slices in dsce_1k).

The width is the field ``SLICE_WIDTH[11:3]`` times 8, as the register reads
back, and bits above 11 of a write are dropped. A driver that writes 4096 or
more therefore sets the width modulo 4096: 4104 sets a width of 8, which is
coded as any narrow slice and not stopped, and 4096 sets a field of zero.

All settings, ``ENABLE`` and ``BPP8`` among them, are sampled together when
a slice's first pixel is accepted. They travel with the slice's blocks, and
the slice is coded with them to its end, so a write at any time during a
slice, its upper lines included, takes effect at the next slice. A slice that
starts while ``ENABLE`` is 0 is not coded: its pixels are ignored, and it
gives no word, no error and no count.

A status bit is set by its event and cleared by writing 1 to it. When an
event and a clearing write meet in the same ``clk`` cycle, the bit stays set.
A core reset clears every status bit; ``cfg_rst_n`` changes none.
``BLOCK_COUNT`` rises by one for each coded block at edge ``t0 + 15``, where
``t0`` samples the block's last pixel (section Bitstream output), so a read
performed at edge ``t0 + 16`` or later counts it.

Skipped slices
--------------

``SLICE_SKIPPED`` (``STATUS`` bit 2) tells a driver that a slice was not
coded because ``ENABLE`` was 0, which otherwise leaves no trace.

An access is performed at the ``clk`` edge at which it takes effect: a
write's register holds the new value from that edge on, and a read takes
the value that the register held just before it. Let ``e`` be a ``clk``
edge that samples a pixel with ``pix_valid`` and ``pix_slice_start`` high
while the core is out of reset, and let a write of ``CTRL`` be performed at
edge ``w``. The slice that starts at ``e`` takes ``ENABLE`` as ``CTRL``
holds it after edge ``e``: the new value if ``w`` is at or before ``e``, the
old one if ``w`` is after ``e``. If that value is 0, the slice is not coded
and ``SLICE_SKIPPED`` is set at edge ``e + 1``. A register read performed
at edge ``e + 2`` or later returns the bit set, until a clearing write or a
core reset. If the value is 1, the bit is not changed. The bit therefore agrees with whether the slice is coded in
every case, including a ``CTRL`` write performed at the edge that samples
the slice's first pixel.

Where the event meets something else:

- A clearing write of ``STATUS`` (bit 2 written as 1) performed at edge
  ``e + 1``, the edge that sets the bit: the bit stays set. A clearing
  write at ``e + 2`` or later clears it; one at ``e`` or earlier is
  followed by the setting at ``e + 1``.
- A ``CTRL`` write performed at edge ``e``: the slice takes the new
  ``ENABLE``, as above, and the bit is set exactly when the new value is 0.
  A write at ``e + 1`` or later acts on the next slice only.
- A core reset that begins: a slice start sampled at edge ``n`` sets the
  bit at ``n + 1``, and the reset clears it again at ``n + 2``; one sampled
  at ``n + 1`` would set it at ``n + 2``, where the reset clears it first.
  Neither can be read, because no access is performed from ``n + 2`` until
  the reset ends, so the driver sees only that the reset cleared
  ``STATUS``.
- A core reset that ends: a pixel sampled at edge ``m + 1`` is ignored, so
  a slice start there starts nothing and sets nothing. A slice start at ``m + 2`` is
  the first that can be seen. ``ENABLE`` then has its reset value 1, and the
  slice is coded with the bit left at 0, unless a write of ``CTRL`` whose
  request reached the ``clk`` domain during the reset, and so waited for
  its end (section Resets), is performed at edge ``m + 2`` (the first edge
  at which an access can be performed) and writes ``ENABLE`` as 0: the slice
  is then skipped and the bit set at ``m + 3``.
- A slice start while ``cfg_rst_n`` is low: the register contents, ``ENABLE``
  and the status bits are not changed by that reset, so the slice is coded
  or skipped as ``ENABLE`` says, and the bit is set for a skipped slice as
  at any other time. The ``clk`` side sees that reset through its own
  two-flop synchronizer, so an access already seen there can still be
  performed at the first two ``clk`` edges that sample ``cfg_rst_n`` low
  (section Resets). After that, no access is performed, and so no clearing
  write, until the reset ends.
- A slice start whose pixel comes one cycle after another pixel: the pixel
  is dropped, and the start still ends the slice in progress and starts a
  new one. With ``ENABLE`` 1 the new slice sets ``RATE_ERROR`` and forms no
  block until the next ``pix_slice_start`` (section Pixel input), and
  ``SLICE_SKIPPED`` is not set. With ``ENABLE`` 0 the new slice is not coded,
  sets no ``RATE_ERROR`` (a slice that is not coded raises no error), and
  sets ``SLICE_SKIPPED``.

The bit is set by every slice that gives no word and no count because of
``ENABLE``, and by no other.

Wide slices in dsce_1k
----------------------

The line buffers of ``dsce_1k`` hold 1,024 pixels, and a wider slice is
stopped rather than coded. Let ``e`` be the edge that samples a slice's
first pixel. The width is taken from ``SLICE_WIDTH`` as it holds after edge
``e``, like every setting, so a write performed during a slice acts at the
next slice. If that width exceeds 1024, or the field is zero, and
``ENABLE`` is 1:

- the first pixel and every later pixel of the slice are not accepted;
- ``LINE_ERROR`` is set at edge ``e + 1``;
- the slice forms no block and gives no word, no closing word and no count;
- the next ``pix_slice_start`` starts a new slice normally.

If ``ENABLE`` is 0, the slice is skipped as any other (section Skipped
slices): ``SLICE_SKIPPED`` is set and ``LINE_ERROR`` is not.

The pixels of a stopped slice are still checked, as after any line error
(section Pixel input), with lines of ``W`` modulo 2,048 pixels, or 2,048
where that is 0. A pixel one cycle after another sets ``RATE_ERROR``, and a
line that the checks find short or long sets ``LINE_ERROR`` again. A stopped
slice whose first pixel comes one cycle after another pixel sets
``RATE_ERROR`` as well.
A stopped slice that starts while a coded slice is in progress ends that
slice as any ``pix_slice_start`` does, with its closing word and, if it had
not received all its lines, ``LINE_ERROR``.

A ``SLICE_WIDTH`` field of zero is outside the range of both blocks. In
``dsce`` its bitstream is unspecified, and ``dsce_1k`` stops it as above,
because its lines would otherwise run past the line buffers.

In ``dsce`` a width above 2048 gives an unspecified bitstream, as stated
under Registers.

Pixel input
-----------

A pixel is accepted at a rising edge where ``pix_valid`` is high, the core is
out of reset, and the pixel belongs to a slice being coded. A pixel with
``pix_slice_start`` starts a new slice at any time. Lines follow in raster
order, each opened by ``pix_line_start``, and a slice holds ``H`` lines of
``W`` pixels.

Pixels must be at least 2 cycles apart. A pixel sampled at the edge after
another pixel is dropped, and sets ``RATE_ERROR`` when it belongs to a slice
being coded, whichever of them were accepted. A dropped pixel still counts
in the line checks. A line that ends short (a ``pix_line_start`` after fewer
than ``W`` pixels), runs long (a pixel after the ``W``-th without
``pix_line_start``), or comes after the ``H``-th line sets ``LINE_ERROR``.
So does a ``pix_slice_start`` that comes before the coded slice in progress
has received all its ``H`` lines, even when every line had the right length,
unless that slice has already had an error.
``RATE_ERROR`` and ``LINE_ERROR`` are set at edge ``e + 1``, where ``e``
samples the pixel that raises them, so a read performed at edge ``e + 2`` or
later returns them set.

After either error the encoder forms no further block of the slice until the
next ``pix_slice_start``. A coded slice is checked up to the next
``pix_slice_start``, after an error and after its ``H``-th line too, and each
further fault sets its bit again. Words of blocks already formed may still
appear, and their content is not specified. Blocks already formed count in
``BLOCK_COUNT``. An error after a slice's last block has formed leaves the
slice's words as they are.

Bitstream output
----------------

Let ``t0`` be the edge at which a block's last pixel (lower line, column
``8k + 7``) is sampled. Its field ``i`` enters the packer in cycle
``t0 + 17 + i``. When that field completes a 64-bit word, the word is
presented with ``bs_valid`` high for exactly the one cycle that follows edge
``t0 + 18 + i``. After the last block of a slice, the slice's final word is
presented with ``bs_valid`` and ``bs_slice_end`` high in the cycle that
follows edge ``t0 + 26``. ``bs_data`` and ``bs_slice_end`` are zero whenever
``bs_valid`` is low.

The latency from a block's last pixel to its last field entering the packer
is therefore 24 cycles for every block.

A complete slice is exactly ``ceil(W * H * bpp / 64)`` words, whatever its
content, because rate control ends it at a set fullness (chapter Coding
algorithm, section Rate control). At 8 bpp that is ``W * H * bpp`` bits. At
6 bpp, when ``W * H / 16`` is odd, the final word carries 32 bits beyond
``W * H * bpp``, which the link removes with the slice.

Every slice that forms at least one block ends with exactly one word with
``bs_slice_end`` high, and a slice that forms none gives no word. A slice
that is cut short, by an input error or by a ``pix_slice_start`` before its
last block, is ended by a closing word. Let ``e`` be the edge that samples
the pixel that cuts it short. The closing word is presented with
``bs_valid`` and ``bs_slice_end`` high in the cycle that follows edge
``e + 26``, after every word of the slice's formed blocks and long before
the next slice's first word. Its content is not specified. A slice that
forms no block before it is cut short gives no closing word.

A core reset ends the slice in progress without a closing word. The link
controller must discard a slice whose closing word has not come when it
resets the encoder. The first block of each slice starts an empty packer.

Link buffer
-----------

The fullness of rate control is a model kept per block. It gives up ``T``
bits at each coded block, while the link removes bits at a steady rate,
during upper lines too, when no block is coded. The link buffer must
therefore be larger than ``B``. Take a slice with one pixel every ``p``
cycles and no gaps, and a link that removes ``bpp / p`` bits a cycle from
edge ``e0 + D`` on, where ``e0`` samples the slice's first pixel and::

    D = 17 + p * (W + 8 + ceil((F0 + 64) / bpp))

The link then never finds its buffer empty and never holds more than
``B + (W + 10) * bpp + 64`` bits. A link that starts earlier can run empty
before the first lower line, and one sized to ``B`` alone overflows during
lower lines at any ``W`` above a few blocks. The bounds hold over back-to-back
slices, because each complete slice is exactly its budget in words. They
follow from the per-block model: at the first block of a lower line the
buffer holds at least ``F`` bits, and each lower line adds at most
``W * bpp`` bits more than the model, which the next upper line removes.

Register port
-------------

An access is a four-phase handshake:

1. The host drives ``cfg_addr``, ``cfg_write`` and ``cfg_wdata`` and raises
   ``cfg_req``, and holds all four until ``cfg_ack`` rises.
2. The encoder performs the access in the ``clk`` domain and raises
   ``cfg_ack``. For a read, ``cfg_rdata`` holds the value while ``cfg_ack`` is
   high.
3. The host lowers ``cfg_req``, and the encoder then lowers ``cfg_ack``.
4. The next access may start once ``cfg_ack`` is low.

With both resets released and ``clk`` running, ``cfg_ack`` rises at most 8
``cfg_clk`` cycles after the edge that first samples ``cfg_req`` high, and
falls at most 8 cycles after the edge that first samples it low.

``clk`` may stop once a slice's last word is out, and an access then waits
for it. ``cfg_clk`` may stop while no access is in flight.

Resets
------

Each reset passes through a two-flop synchronizer of its own clock, so the
logic enters and leaves reset two edges after the pin changes. The reset must
be held low for at least 4 cycles of its clock with that clock running.

Core reset. Let ``n`` be the first ``clk`` edge that samples ``rst_n`` low
and ``m`` the first that samples it high again.

- A pixel sampled at edge ``n + 2`` or later, up to edge ``m + 1``, is
  ignored, and does not make a pixel at the next edge early. The first pixel
  that can be accepted is sampled at edge ``m + 2``.
- ``bs_valid`` can still be high after edges ``n`` and ``n + 1``, and is low
  from edge ``n + 2`` until the next slice gives a word.
- Every register takes its reset value, and coding resumes at the next
  ``pix_slice_start``.
- A register access that reaches the ``clk`` domain while the core is in
  reset waits, and completes once the core leaves reset. An access already
  acknowledged is not repeated, and an acknowledge that the host has not yet
  seen is not dropped, because the handshake is reset only by ``cfg_rst_n``.

Register port reset. Let ``n`` and ``m`` be the ``cfg_clk`` edges that first
sample ``cfg_rst_n`` low and high.

- ``cfg_ack`` is low from edge ``n + 2`` and ``cfg_req`` is not seen from
  edge ``n + 2`` to edge ``m + 1``. The first request that is seen is sampled
  at edge ``m + 2``. A request still high at edge ``m + 2`` is a new access,
  even if the ``clk`` domain performed it before the reset.
- An access already performed in the ``clk`` domain stays performed, and its
  acknowledge is dropped. An access that the ``clk`` domain has not yet seen
  is lost.
- The register contents are not changed by ``cfg_rst_n``.
