Global routing congestion
=========================

The first full trial (working tree of 12:30) and the first run from commit
556c83d both reached global routing and spent over an hour in its
congestion rounds (``GRT-0101``) without clearing the overflow. The stock
flow stops with an error when overflow remains after 30 rounds.

The cause was read from single global routes, with no extra rounds, on
separate copies of the databases::

    database                layer adjustment   total overflow   M2       M4
    556c83d, 3_place.odb    0.25 (platform)    145,443          71,798   37,434
    556c83d, 4_cts.odb      0.10                53,137          23,457   10,004

Overall demand was 59% of the derated capacity, and M7 carried only 19 to
30% of its tracks, so the overflow is local. Binned in 12 um squares, most
of it lies in three places: along the south edge of the bank row under pairs
0 to 4 (up to 2,800 a square), in the channels of pairs 1 to 4, and along
the south edge of the die, where the LSU pins are. The east half, with the
tags, the fill path and pairs 5 to 7, is nearly free of it.

Two placement changes were tried, each from synthesis to a global route of
``3_place.odb`` at the platform's 0.25:

- Channels of 8 um in place of 5 um. Total overflow rose to 153,218. The
  channels themselves improved (at most 661 a square, from 1,575), but the
  band below the row got worse (up to 4,574 a square).
- A band 10 um high below the row held to 40% cell density by a partial
  blockage. Detailed placement stopped (``DPL-0033``), because the band's
  tap cells overlap the blockage, which the legaliser treats as hard.

Neither was kept. The platform's global route step cannot finish a design
with overflow left: its layer adjustment comes from the floorplan step, and
it ends with an incremental route after power recovery that stops on any
overflow (``GRT-0116``), even with ``-allow_congestion`` in its arguments.
``flow/global_route.tcl`` now replaces it. It routes once at a 10% layer
adjustment with no extra rounds, which left 53,281 overflows on the tree's
database of 556c83d, writes the stage's results and ends the step. Detailed
routing gets 8 rounds, and what it cannot resolve stands in the sign-off
run's DRC count.
