T4: the top's supply drop
=========================

The top's share of the static drop is 1.1% (13.2 mV) at the peak workload's power, fed at six
taps per rail on TopMetal2 at the north and south edges. The first whole sign-off (T3) read
6.2%. The drop map of that run, in mV, worst point in each 400 um square::

          x:   0    400    800   1200   1600   2400   2800   3200   4000
    y 3200     .      .      .    7.6      .      .      .      .      .
    y 2400     .   21.5      .   33.1      .      .      .      .      .
    y 1600     .   74.8      .   66.6      .      .      .      .      .
    y  800   8.2   10.4   13.8   44.4   24.5      .   19.3   19.3      .
    y    0   7.3    7.5   11.7   13.9   14.0      .      .   16.4      .

Engine 0 in the middle of the west arm was fed only through the 4 um TopMetal1 pair in the west
strip, since the elbow's straps ended at the channel below it. The south arm, with a tap at
the middle of each engine, still read 16 to 19 mV, most of it in the spread of each tap's
current along the 6 um TopMetal2 strap that it sits on.

Three attempts were made:

1. Bridges of the pins' width across the channels join engine 0's TopMetal1 pins to elbow
   straps placed in line with them, and to engine 1's pins, and the strip's pair was widened
   from 4 to 12 um. The wider pair took the via stacks of the engines' nets out of the strip,
   and global routing failed (2,466 tracks of overflow).
2. The same bridges and aligned elbow straps with the strip's pair at 4 um routed clean (734
   tracks over the adjusted capacity, all with free tracks, no router violation) and read
   2.16% (25.9 mV at engine 0; south arm 15 to 20 mV, elbow 8 to 18 mV).
3. The engine drew two 40 um TopMetal2 pairs of its own below and above its signal band, so
   that the top could lay wide bars on them. This broke the engine's locked limit of supply on
   TopMetal1 and below (``top_supply_layer``), and was reverted.

What limits the drop is the TopMetal2 over the engines. Each engine must fill it for its own
TopMetal2 density (26.3% against 25%), which leaves the top 6 um straps at a 200 um pitch, and
the engines' narrow TopMetal1 straps (2.2 um, as the requirements ask) carry the current up
and down. With point taps on those straps the south arm alone stays above the share. The
figure of the final run is in the README and in ``signoff/pending``.
