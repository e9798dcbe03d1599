Layout of the latest RTL
========================

The RTL changed in the intake, the scanner and the top after the clean run, so
the flow was run again from synthesis on the new sources (runs latest1 and
latest2). Both reached the GDS and the views.

On latest1 the timing run of sign-off passed slack in every mode and corner,
but found one port without a buffer:

::

  fail port_buffers: 1 ports meet logic with no buffer or pad between: apb_pwdata[10]

A setup repair of a later stage had taken that input's buffer out to save a
stage. The flow now marks every port buffer as not to be touched once it is
placed, and latest2 was built with that.

=====================================  ===============  ===============
Figure                                 latest1          latest2
=====================================  ===============  ===============
Global route overflow (tracks)         730              587
Router violations                      0                0
Setup, flow, routed (ps)               +25.8            +24.4
Hold, flow, routed (ps)                +6.9             +5.2
Setup, sign-off (ps)                   +28.3            +15.6
Hold, sign-off (ps)                    +4.1             +4.5
Macro clock pins (ps)                  279.2 to 287.8   276.4 to 289.7
Registers feeding macros (ps)          310.0 to 322.0   310.0 to 332.0
Pass-through stages (ps)               281.7 to 300.8   282.6 to 300.2
Port registers (ps)                    282.0 to 321.0   283.9 to 332.0
=====================================  ===============  ===============

Clock figures are the flow's nominal arrivals on the routes. On latest2 one
port register that feeds a macro sits 38 ps over the port registers' mean of
294.0 ps, past the plan's 30 ps. On latest2 the timing run of sign-off
(slack and electrical only) passed. No whole sign-off run was made on either
layout, so clocks, DRC, LVS, drop and the rest are unchecked on them.
