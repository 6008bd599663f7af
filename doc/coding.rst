Coding algorithm
================

This chapter defines the coded bitstream bit for bit. The reference model
implements it without cycles, and the RTL must
produce the same words. All arithmetic is on signed integers of unbounded
width unless a range is stated, and every right shift of a signed value is
arithmetic (towards minus infinity).

Notation
--------

=================  ==========================================================
term               meaning
=================  ==========================================================
``rsh(v, s)``      ``(v + 2**(s-1)) >> s`` for ``s > 0``, and ``v`` for ``s = 0``
``clip_c(v)``      ``v`` limited to ``[lo_c, hi_c]`` of component ``c``
``W``, ``H``       slice width and height in pixels
``k``, ``r``       block index within its block row, and block row index
``x[c][j][i]``     source sample of component ``c``, block line ``j`` (0 upper,
                   1 lower), column ``i`` (0 to 7) within the block
``QP``             quantization parameter of the block, 0 to 11
``T``              target bits per block: 96 at 6 bpp, 128 at 8 bpp
=================  ==========================================================

Components are numbered 0 (Y), 1 (Co) and 2 (Cg).

=========  ======  ======  ==========
component  lo      hi      midpoint
=========  ======  ======  ==========
Y          0       1023    512
Co, Cg     -1024   1023    0
=========  ======  ======  ==========

Color conversion
----------------

Each input pixel (R, G, B of 10 bits) is converted losslessly::

    Co = R - B
    t  = B + (Co >> 1)
    Cg = G - t
    Y  = t + (Cg >> 1)

Y lies in 0 to 1023 and Co and Cg in -1023 to 1023. A converted pixel is
packed into 32 bits as Y in [31:22], Co in [21:11] and Cg in [10:0], the
chroma in two's complement. This is the format of both line buffers.

Blocks
------

A slice is ``W`` pixels wide (64 to 2048, a multiple of 8) and ``H`` lines
high (2 to 4096, even). Block row ``r`` covers lines ``2r`` and ``2r+1``, and
block ``k`` of it covers columns ``8k`` to ``8k+7``. Blocks are coded in
raster order, row by row.

Each block is coded from its own samples and from the reconstruction of
blocks coded before it in the same slice:

- the left column ``L[c][j]``, which is the reconstruction of block ``k-1``
  at column 7, available when ``k > 0``;
- the line above ``A[c][m]``, which is the reconstruction of line ``2r-1``
  at slice column ``m``, available when ``r > 0`` and ``0 <= m < W``;
- the current block row ``Q[c][j][m]``, the reconstruction of line ``2r+j``
  at slice column ``m``, for ``m < 8k``.

Every block is tried in four modes. Each trial gives a validity flag, a rate
``R`` (the length in bits of its code without stuffing), a distortion ``D``
and a reconstruction of all 48 samples.

Group code
----------

The transform and block-prediction modes code their 48 values as six groups
of eight, in this order: Y line 0, Y line 1, Co line 0, Co line 1, Cg line 0,
Cg line 1, each in column order 0 to 7.

The size ``n`` of a group is the smallest ``n >= 0`` for which every value
``v`` of the group satisfies ``-2**(n-1) <= v <= 2**(n-1) - 1`` (``n = 0``
when all eight are zero). A group is coded as ``n`` one bits, a zero bit,
then the eight values as ``n``-bit two's complement. Its length is
``9n + 1``. A group of size above 7 does not fit, and a mode with such a
group is invalid for the block.

Transform mode (mode 0)
-----------------------

Prediction. One value ``p_c`` per component predicts the whole block:

=====================  =============================================
available              ``p_c``
=====================  =============================================
left and above         ``rsh(L[c][0] + L[c][1] + A[c][8k+3] + A[c][8k+4], 2)``
left only              ``rsh(L[c][0] + L[c][1], 1)``
above only             ``rsh(A[c][8k+3] + A[c][8k+4], 1)``
neither                the component's midpoint
=====================  =============================================

Forward transform. The residual ``e[j][i] = x[c][j][i] - p_c`` of each line
passes through the 8-point Walsh-Hadamard butterfly ``WHT8``::

    a[i] = e[i] + e[i+4],  a[i+4] = e[i] - e[i+4]       for i = 0..3
    b[i] = a[i] + a[i+2],  b[i+2] = a[i] - a[i+2]       for i = 0, 1, 4, 5
    y[i] = b[i] + b[i+1],  y[i+1] = b[i] - b[i+1]       for i = 0, 2, 4, 6

The two lines are then combined column by column::

    C[0][i] = y0[i] + y1[i]
    C[1][i] = y0[i] - y1[i]

Quantization. With ``s = QP + 2``, ``q[j][i] = rsh(C[j][i], s)``. The group
of line ``j`` holds ``q[j][0..7]``.

Reconstruction. The inverse applies the column step to ``q`` and then
``WHT8`` to each line, which gives ``u[j][i]`` (``WHT8`` is its own inverse up
to a factor of 8, and the column step up to 2). Then::

    e'[j][i]    = rsh(u[j][i] * 2**s, 4)
    recon[j][i] = clip_c(p_c + e'[j][i])

Rate: ``R = 3 + sum of the six group lengths``.

Block-prediction mode (mode 1)
------------------------------

The search has ``P = BP_POSITIONS`` candidates (16 to 48, a multiple of 8),
numbered ``n = 0`` to ``P-1``.

=================  ==================================================  ===============================
candidates         prediction of ``x[c][j][i]``                        available when
=================  ==================================================  ===============================
``n < P/2``        ``Q[c][j][8k + i - d]`` with ``d = 8 + n``          ``8k - d >= 0``
``n >= P/2``       ``A[c][8k + i + o]`` with ``o = n - P/2 - P/4``     ``r > 0``, ``8k + o >= 0``,
                   for both lines                                      ``8k + 7 + o <= W - 1``
=================  ==================================================  ===============================

Candidate 0 predicts from block ``k-1`` itself. The search cost of a
candidate is the sum of absolute luma differences over the 16 pixels. The
chosen candidate ``n*`` is the available one with the least cost, the lowest
``n`` on a tie. With no candidate available the mode is invalid.

With the prediction ``pr`` of ``n*``, for all three components::

    q[j][i]     = rsh(x[c][j][i] - pr[c][j][i], QP)
    recon[j][i] = clip_c(pr[c][j][i] + q[j][i] * 2**QP)

Rate: ``R = 9 + sum of the six group lengths`` (the header carries ``n*`` in
six bits).

Pattern mode (mode 2)
---------------------

Pixels are numbered ``p = 8j + i``. Pixel ``a`` is the first with the least
luma and pixel ``b`` the first with the greatest luma. Their colors are
quantized and reconstructed as:

==========  ====================  ===============================
component   code                  reconstruction
==========  ====================  ===============================
Y           ``Y >> 2`` (8 bits)   ``(code << 2) + 2``
Co, Cg      ``(C + 1024) >> 4``   ``(code << 4) - 1024 + 8``
            (7 bits)
==========  ====================  ===============================

The map bit of pixel ``p`` is 1 when ``|Y_p - Y_b| < |Y_p - Y_a|``, on the
source luma, and 0 otherwise. A pixel with map bit 1 is reconstructed as the
color of ``b``, otherwise as the color of ``a``. The mode is always valid,
and ``R = 63``.

Midpoint fallback mode (mode 3)
-------------------------------

Each sample is coded alone in a fixed number of bits that keeps the block
under the target at either rate:

======  ======  =======  =======  =====
bpp     Y       Co       Cg       R
======  ======  =======  =======  =====
6       2       2        1        83
8       3       2        2        115
======  ======  =======  =======  =====

For luma with ``b`` bits, ``code = Y >> (10 - b)`` and the reconstruction is
``(code << (10 - b)) + 2**(9 - b)``. For chroma, ``u = C + 1024``,
``code = u >> (11 - b)``, and the reconstruction is
``(code << (11 - b)) + 2**(10 - b) - 1024``. The mode is always valid.

Distortion and mode select
--------------------------

The distortion of a trial is the sum of ``|x - recon|`` over all 48 samples.
The cost of a valid trial is ``D + R * 2**((QP + 1) >> 1)``.

The overflow guard forces the midpoint fallback when the fullness ``F``
before the block is greater than ``B - 512``, where ``B`` is the configured
rate buffer size. Otherwise the mode of least cost is selected among the
valid modes that fit under the upper limit of rate control, the lower mode
number on a tie. The midpoint fallback is always valid, so a mode is
always selected. Its reconstruction becomes the block's reconstruction.

Rate control
------------

The fullness ``F`` models a buffer that receives each block's bits and gives
up ``T`` bits at each block. It is set to the configured initial fullness
``F0`` at the first block of each slice. Let ``N = (W / 8) * (H / 2)`` be the
slice's block count and ``n`` the number of blocks left in the slice,
counting the current one (``N`` at the first block, 1 at the last). For every
block::

    QP = min(11, F >> RC_QP_SHIFT)
    U  = F0 - 1 + 8 * (n - 1)
    L  = max(0, F0 - 32 - 4 * (n - 1))
    S  = max(0, L - (F + R - T))        # R of the selected mode
    F  = F + R + S - T

A mode other than the midpoint fallback fits when ``F + R - T <= U``. ``S``
is the zero stuffing of the underflow guard, which holds ``F`` at or above
``L`` after the block.

The two limits close in on the initial fullness over a slice's last blocks,
so every complete slice ends with ``F`` between ``F0 - 32`` and ``F0 - 1``.
The slice's code is then 1 to 32 bits shorter than ``W * H * bpp``, and with
its final word (section Bitstream) a complete slice is exactly
``ceil(W * H * bpp / 64)`` words whatever its content. The bounds hold for
these reasons:

- ``F`` never starts a block above ``F0 - 1 + 8 * n``. The midpoint fallback
  lowers ``F`` by 13 bits at either rate, so it always fits, and a mode is
  always selected.
- ``F`` never starts a block below ``F0 - 32 - 4 * n``, and no mode codes a
  block in fewer than 9 bits (15 in block prediction), so ``S`` never exceeds
  123 bits (117 in block prediction) and always fits in fields ``F0`` and
  ``F7``.
- The overflow guard keeps ``F`` below ``B``, because no valid mode codes a
  block in more than 393 bits (block prediction with six full groups).

The initial fullness must be at least 32, so that ``L`` stays below ``U``.

Block code
----------

A block's code is eight fields ``F0`` to ``F7``, each 0 to 64 bits long,
written in order. Field ``Fi`` enters the packer in slot ``i``.

=======  ========================  ========================  ==================  ==========================
field    transform                 block prediction          pattern             midpoint
=======  ========================  ========================  ==================  ==========================
F0       ``S0`` zeros, ``1``,      ``S0`` zeros, ``1``,      ``S0`` zeros,       ``S0`` zeros, ``1``,
         ``00``                    ``01``, ``n*`` (6 bits)   ``1``, ``10``       ``11``
F1       group Y line 0            group Y line 0            color a (22 bits)   Y codes, 16 pixels
F2       group Y line 1            group Y line 1            color b (22 bits)   Co codes, 16 pixels
F3       group Co line 0           group Co line 0           map (16 bits)       Cg codes, 16 pixels
F4       group Co line 1           group Co line 1           empty               empty
F5       group Cg line 0           group Cg line 0           empty               empty
F6       group Cg line 1           group Cg line 1           empty               empty
F7       ``S7`` zeros              ``S7`` zeros              ``S7`` zeros        ``S7`` zeros
=======  ========================  ========================  ==================  ==========================

A color is its Y code (8 bits) followed by its Co and Cg codes (7 bits
each). Every code of several bits is written most significant bit first.
The map and the midpoint codes are in pixel order ``p = 0`` to 15,
pixel 0 first. The header is 3 bits long, or 9 in block prediction
(``h``). The stuffing is split as ``S0 = min(S, 64 - h)`` and
``S7 = S - S0``, so that every field fits in 64 bits.

Bitstream
---------

The codes of a slice's blocks are concatenated in coding order and cut into
64-bit words, the first bit of the slice in bit 63 of its first word. After
the slice's last block the remaining bits, if any, are padded with zeros to a
whole word. If none remain, the last word is a word of 64 zeros. The last
word of a slice is marked by ``bs_slice_end``.
