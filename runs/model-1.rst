model-1: the delay example's error and the stable step sizes
=============================================================

The interface gave the delay example's error as "up to 10 LSB" and said nothing on which step
sizes keep the update stable. Both figures now come from the bit-exact model, through
``model/figures.py``.

Delay example
-------------

``python3 model/figures.py delay`` runs the one-sample delay weights of the interface with
``ADAPT`` = 0 and uniform random inputs on all five signals, 8 seeds of 10,000 blocks at each
of 12, 14 and 16 bits, and compares ``z[t]`` with the model's own ``e_f[t - 1]`` (488 s on 4
processes):

======  ========  =========  =======  ==========  ======
width   blocks    samples    max LSB  > 10 LSB    share
======  ========  =========  =======  ==========  ======
12      80,000    1,280,000  19       8,338       0.651%
14      80,000    1,280,000  20       8,447       0.660%
16      80,000    1,280,000  22       9,661       0.755%
all     240,000   3,840,000  22       26,446      0.689%
======  ========  =========  =======  ==========  ======

The maximum grows with the length of the run (17 in a first trial of 2,400 blocks), so the
interface gives it as the largest difference seen and not as a bound.

Step size
---------

``python3 model/figures.py stability`` feeds white receiver noise (0.25 rms) to both
microphones through a fixed path of its own for each, a random impulse response that starts
at tap 4 and decays by 1/e in 48 taps over 256 taps, scaled to an L2 norm of 0.5, with 16 LSB
of independent noise at each microphone. ``MU_FRONT`` = ``MU_REAR`` runs from 0x0200 to 0x2000
for 400 blocks with ``DELTA`` 0 and 0x0010. A setting counts as stable when both errors end
below the microphone over the last 50 blocks and grew by less than 1 dB over the 50 before.
The same command with ``--path-taps 384 --path-decay 96`` fills the filter's whole length.

========  ======================  ======================
MU        256 taps, front/rear    384 taps, front/rear
          dB, ``DELTA`` = 0       dB, ``DELTA`` = 0
========  ======================  ======================
0x0200    -14.2 / -11.9           -14.1 / -12.2
0x0400    -16.7 / -16.2           -17.2 / -16.7
0x0600    -16.7 / -16.7           -17.1 / -17.9
0x0800    -10.1 / -13.2           -10.0 / -13.1
0x0900    -3.1 / -3.2             +0.7 / -3.8 (unstable)
0x0A00    +12.5 / +15.3           +16.1 / +10.9
0x0C00    +19.2 / +19.4           +19.0 / +18.6
0x1000    +20.4 / +20.3           +20.2 / +20.0
0x2000    +21.0 / +21.2           +21.2 / +20.5
========  ======================  ======================

``DELTA`` = 0x0010 moves no boundary (largest stable 0x0900 with the 256-tap path and 0x0800
with the 384-tap path in both cases; 25 s each on 4 processes). The step is normalized by one
partition's bin power and applied to all 24 partitions, which is why the range ends near
0x0800. The interface gives the range as stable up to 0x0800.

Not run: other receiver spectra than white noise, and more than 400 blocks in the recorded
runs.
