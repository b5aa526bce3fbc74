Port buffers and macro clock leaves
===================================

Run r04 left three layout faults: no buffers at the ports, a 3.2 ps setup
miss into a header macro whose clock leaf stood 65 um from its pin, and the
name clash in the macro clock leaves. The upright macros put their clock,
address and control pins at the north end of the channel, which has no
rows, so no leaf could stand near its pin. The payload macros are now turned
(R180) and the header macros mirrored (MX), which keeps the pins facing the
channel but moves those pins to its south end. Placement keeps a small hard
blockage beside each macro clock pin, and the clock-tree stage fixes the
leaf there. Ports get buffers after the timing-driven placement, and the
inputs that the port buffering passes over (``scan_clk``, ``test_mode``,
``test_se``, ``test_si``) get one each by hand. Placement and finish stop on
any port left without a buffer and on a cell and a net of one name (commit
34c8fac).

=========================================  ======================  ======================
Figure (sign-off unless noted)             Run r04                 This run
=========================================  ======================  ======================
setup WNS func SS / TT / FF (ps)           -3.2 / +231 / +276      +36.0 / +220 / +271
hold WNS SS / TT / FF (ps)                 +30.5 / +17.0 / +9.8    +28.9 / +16.6 / +9.7
ports without a buffer                     108                     0
nets without parasitics                    12                      0
overflow at placement (tracks, flow)       74                      109
overflow after repair at route (flow)      275                     59
router violations                          0                       0
placed cells                               55,351                  54,684
clock latency / skew (ps)                  300 / 57 (flow)         300 / 37
static IR drop VDD / VSS                   not run                 0.67% / 0.73%
=========================================  ======================  ======================

Macro clock leaves now stand 2.5 to 4.9 um from their pins, and the worst
setup path into a macro input has +92 ps at SS. The shift-mode insertion
delay in the flow's own report rose to 343 ps against the limit of 350,
because the new ``scan_clk`` port buffer adds about 17 ps. Overflow at
placement rose, with its hot spot at the east end of bank 2's channel mouth,
but detailed routing stays clean.
