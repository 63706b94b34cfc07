Processing
----------

These rules fix every bit of a report, the correlation memory and the history.
Values are two's complement unless stated. ``>>>`` is an arithmetic shift
right, which rounds towards minus infinity. ``trunc`` divides and rounds
towards zero.

Frame timeline
~~~~~~~~~~~~~~

Every kept frame is processed on a fixed schedule counted from its end *F*.

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - *F* + 16
     - peak search starts on the buffers of the frame just ended
   * - *F* + 1,046
     - from revision 0x04, the peak search reads each listed candidate's
       window in turn to find its echo bounds (section Lane samples), 56
       cycles a candidate
   * - *F* + *S*
     - fit start: the correlator takes the candidates and loads the first
       pass's delay line, *S* = 1,536 from revision 0x04 and 1,088 before
       (report word 3 holds *S*)
   * - *F* + *S* + 24
     - first tap cycle of the pass schedule
   * - *F* + *S* + 24 + *Nfit*
     - pass schedule ends, *Nfit* = 24 ceil(32 / ``LANES``) 65 (report word 4)
   * - *F* + *S* + 24 + *Nfit* + 64
     - last correlation value written, fit results ready, at the latest
   * - before *F* + R
     - interpolation, tracker update, history write, report assembly
   * - *F* + R
     - first report word, R = 10,240

*Nfit* is 7,800 at 7 lanes, 6,240 at 8 to 10 lanes and 4,680 at 11 or 12
lanes. ``THRESHOLD`` is taken at *F* + 16, ``GATE``, ``GAINS`` and
``track_clear`` when the tracker starts, which is after the fits end. A write
between the end of the fits and *F* + R acts in this update or the next.

Bins
~~~~

A measurement bin *v*\ [*k*], *k* = 0 to 2,047, and a reference bin
*q*\ [*k*], *k* = 0 to 255, hold 32-bit sums over the frame's shots of
(sample - offset), each term 13 bits wide. Bins outside 0 to 2,047 read as
zero wherever a rule reaches them, except in the window bounds of section
Lane samples, which leave them out.

Peak search
~~~~~~~~~~~

Bin *k* is a local maximum when 1 <= *k* <= 2,046, *v*\ [*k*] > *v*\ [*k*-1],
*v*\ [*k*] >= *v*\ [*k*+1] and *v*\ [*k*] >= ``THRESHOLD``. The candidates are
the eight local maxima with the largest values, in order of value from the
largest. Of equal values the lower bin comes first. With fewer than eight
maxima the remaining candidates are invalid. Candidate *c* has bin *p*\ [*c*]
and peak value *v*\ [*p*\ [*c*]].

The reference pulse is at bin *r*, the lowest bin that holds the largest value
of *q*. Its fraction *f*\ :sub:`ref` follows the interpolation rule below with
*y*\ :sub:`-` = *q*\ [*r*-1], *y*\ :sub:`0` = *q*\ [*r*],
*y*\ :sub:`+` = *q*\ [*r*\ +1], and is 0 when *r* is 0 or 255. The reference
position is 64 *r* + *f*\ :sub:`ref` (report word 5).

Lane samples
~~~~~~~~~~~~

Each candidate has an exponent *e*: when its peak value is positive and its
highest set bit is bit *h*, *e* = max(0, *h* - 8), else *e* = 0. *e* is at
most 23. A bin value *x* becomes the 10-bit lane sample

- *s* = *x* when *e* = 0,
- *s* = (*x* + 2\ :sup:`e-1`) >>> *e* otherwise, computed without overflow,

and is then saturated to -512 to 511. A peak of 1,000 gives *e* = 1 and a
sample of 500; a peak of 100,000 gives *e* = 8 and 391.

From revision 0x04 on, no bin of a candidate's window whose magnitude
exceeds the candidate's peak reaches its fits. Let *w* be the lowest bin
among *p*\ [*c*] + 1 to min(*p*\ [*c*] + 47, 2,047) with abs(*v*\ [*w*]) >
*v*\ [*p*\ [*c*]]. If there is one, *z*\ [*c*] is the bin of smallest value
among *p*\ [*c*] + 1 to *w* - 1, the lowest such bin on a tie, or
*p*\ [*c*] when *w* = *p*\ [*c*] + 1. Otherwise *z*\ [*c*] is 2,047. In the
same way, with *w* the highest bin among max(*p*\ [*c*] - 47, 0) to
*p*\ [*c*] - 1 with abs(*v*\ [*w*]) > *v*\ [*p*\ [*c*]], *a*\ [*c*] is the
bin of smallest value among *w* + 1 to *p*\ [*c*] - 1, the highest such bin
on a tie, or *p*\ [*c*] when *w* = *p*\ [*c*] - 1, and otherwise *a*\ [*c*]
is 0. A tie thus goes to the bin nearer the candidate on both sides. In the
fits of candidate *c* every bin outside *a*\ [*c*] to *z*\ [*c*] gives the
lane sample 0. Bins outside 0 to 2,047 take no part in this rule.

Every bin counts, not only local maxima. A stronger echo is therefore cut at
the bin of smallest value before it even with weaker maxima between, with
its peak beyond 47 bins but its flank inside the window, or with its peak at
bin 0 or 2,047, and so is an undershoot deeper than the candidate's peak. A
candidate that no bin of its window exceeds in magnitude is fitted
unmasked, and one whose peak is below 0, which only a negative
``THRESHOLD`` lets in, is fitted on its own bin alone. The mask keeps a stronger neighbour from saturating a weak
candidate's samples over many bins, where its correlation would rise
towards the neighbour at every lag near 0.

Revision 0x03 (release 1.6) takes for *w* the nearest local maximum on each
side instead, only when it lies within 47 bins and *v*\ [*w*] >
*v*\ [*p*\ [*c*]], and takes the lowest bin on a tie on both sides.

Correlation
~~~~~~~~~~~

Template *t* (0 prism, 1 foil, 2 background) has 64 taps *T*\ :sub:`t`\ [*j*]
of 16 bits at template words 64 *t* + *j*. Words 192 to 255 are not used by
the fits. For candidate *c* and lag *l* = -16 to 15:

    *C*\ (*c*, *t*, *l*) = sum over *j* = 0 to 63 of *T*\ :sub:`t`\ [*j*]
    *s*\ (*p*\ [*c*] + *l* + *j* - 31)

The window reaches 47 bins either side of the candidate. The sum is exact in
32 bits. The 768 values of a frame are written to correlation memory entry
32 (3 *c* + *t*) + *l* + 16. An invalid candidate's values are all 0.

The fits run in the order *c* = 0 to 7 and, for each candidate, *t* = 0 to 2.
A fit is ceil(32 / ``LANES``) passes of 65 cycles: 64 tap cycles, in which
lane *i* accumulates lag *l*\ :sub:`0` + *i*, and one idle cycle of the
template memory, which serves a waiting ring access. Lanes beyond lag 15 in
the last pass compute values that are not stored.

Best lag and class
~~~~~~~~~~~~~~~~~~

For each template, lag *l* is a local maximum of *C* when *l* = -16 or
*C*\ (*l*) > *C*\ (*l*-1), and *l* = 15 or *C*\ (*l*) >= *C*\ (*l*\ +1). The
best lag *b*\ :sub:`t` is the local maximum nearest lag 0. Of two at the same
distance the one with the larger value is taken, and of equal values the
negative lag. The score of template *t* is *C*\ (*b*\ :sub:`t`).

A template is eligible when its best lag lies within two bins of the
candidate, -2 <= *b*\ :sub:`t` <= 2. The candidate's class is the eligible
template with the highest score, the lower *t* on a tie. When no template is
eligible, every template competes in the same way. Its best lag *b* and score
are those of that template. Scores of templates whose maxima lie at different
places are not compared, because a broad template beside a strong echo scores
highest where it reaches into that echo and would move a weak candidate
there.

Interpolation
~~~~~~~~~~~~~

With *y*\ :sub:`-`, *y*\ :sub:`0`, *y*\ :sub:`+` the values at *b* - 1, *b*,
*b* + 1 of the class template:

    *d* = *y*\ :sub:`-` - 2 *y*\ :sub:`0` + *y*\ :sub:`+`,
    *f* = trunc(32 (*y*\ :sub:`-` - *y*\ :sub:`+`) / *d*)

clamped to -32 to 32, and 0 when *b* is -16 or 15 or *d* is 0. *f* is in 1/64
bin. The same rule gives *f*\ :sub:`ref`. Intermediate values need 40 bits.

Range
~~~~~

With *Dm* and *Dr* the delays taken at the frame's first shot, candidate *c*'s
range in 1/64 bin is

    64 (*Dm* + *p*\ [*c*] + *b*) + *f* - (64 (*Dr* + *r*) + *f*\ :sub:`ref`)

as a 32-bit value. The window delays are part of the range, so moving a
window to follow a target does not move its range.

Tracker
~~~~~~~

The tracker holds 16 slots of valid flag, range *R* (32 bits, 1/64 bin), rate
*V* (16 bits, 1/64 bin per frame) and score *S* (0 to 15). The frame's
measurements are its valid candidates of class 0 or 1, in candidate order,
with their ranges *x*\ [*i*]. ``alpha`` and ``beta`` are the ``GAINS`` fields
and *G* the ``GATE``.

1. If ``track_clear`` was written since the last update, every slot is freed
   first.
2. For each valid slot in order 0 to 15: the prediction is *P* = *R* + *V*.
   Among measurements not yet taken, the one nearest *P* is chosen, the
   lower *i* on a tie. If abs(*x* - *P*) <= *G*, the slot takes it:
   with *u* = *x* - *P*, *R* becomes *P* + ((``alpha`` *u*) >>> 8), *V*
   becomes *V* + ((``beta`` *u*) >>> 8) saturated to 16 bits, and *S*
   becomes min(*S* + 1, 15). Otherwise *R* becomes *P* and *S* becomes
   max(*S* - 2, 0), and a slot whose score reaches 0 is freed.
3. Each measurement not taken, in order of *i*, starts a track in the lowest
   free slot with *R* = *x*, *V* = 0 and *S* = 2. Without a free slot it is
   dropped.

A freed slot has all fields 0. *P*, *u* and the products are computed without
overflow before the results are cut to their widths. The report's track count
is the number of valid slots after the update.
