r16: the chosen clock tree routed, partial sign-off
===================================================

The layout flow with the chosen tree of run r15, on the flow that was then
committed as 4498bfa, from the RTL to the routed block, with the sign-off
command's clocks, power and slack checks only
(``signoff run ... --only clocks,power,slack``) and the own check of the
latest arrival. It decided that the tree met the release's targets after
routing, and so that the closing run could start.

=============================  ==============
Figure                         r16
=============================  ==============
Setup at SS, flow report       +86.3 ps
Setup at SS, sign-off          +94.2 ps
Hold at FF, sign-off           +3.7 ps
Clock power, workload, TT      5.576 mW
Power, workload, TT            114.67 mW
Latest arrival at SS (own)     286.4 ps
Mean arrival at the port       250.8 ps SS, 158.4 ps FF
registers
Port register skew, SS         17.4 ps
Clock slew at TT               42.7 ps
=============================  ==============

Clock power came in under the plan's prediction of 5.6 to 5.8 mW, read
from the tree stage's estimate of 5.35 mW with the calibration of run r15,
and the latest arrival in its range of 286 to 299 ps. The closing run r17
rebuilt the same layout from the commit and gave the same figures.
