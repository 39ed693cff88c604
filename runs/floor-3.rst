Run floor-3: bank pairs stacked in the corners
==============================================

In every run so far the largest overflow lay over the bank beside each bank
group's inner channel, where the channel's nets cross the bank on M6 to reach
the centre (2,285 of run ``pass-1``'s 5,962 in the 20 um squares at x = 40 to
60 um). This run stacked each group's two facing pairs in its corner, one
above the other with 8.1 um between them, so that each channel has one bank
between it and the centre and its nets cross it over twice the height. The
channels widened from 11.64 to 17.4 um, which closes the strip between each
group and the coefficient row, because the power grid could not reach the
1.7 um strip of rows that was left (PDN-0179).

It ran in an export of commit 3883fae with ``flow/macro_place.tcl`` and
``bank_channel`` changed, from the synthesized netlist of run ``pass-1``, on
4 threads. The east group came out 1.08 um beyond the core's east edge,
because ``place_macro`` moved it, so this floorplan is not legal as run.

=====================  ==============  ==============
figure                 pass-1          floor-3
=====================  ==============  ==============
setup WNS after tree   -0.7 ps         +0.1 ps
overflow               5,962           2,733
M4 / M6 overflow       2,618 / 1,901   785 / 832
setup WNS, SS          -271.7 ps       -446.5 ps
hold WNS, FF           -56.8 ps        -94.4 ps
=====================  ==============  ==============

Timing is that of the first global route, before repair. The overflow over
the banks is gone, and what remains lies in the centre band and under the
coefficient row. Setup is worse, because the write crossbar's registers
beside the banks now stand at the die's edges, and the worst path runs from
a lane's operand store through an ``INVx1`` driving 43.5 fF (721.7 ps of
slew). This is the candidate floorplan for the next pass, with the bank
placement made legal, the strip checks and the floorplan document updated,
and the write crossbar's last stage kept beside the banks.
