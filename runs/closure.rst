Closure by path class, and cells by class
=========================================

This record takes the signed-off layout of run ``final2`` apart by path class
and by cell class. It changes nothing in the design or the flow. It reads the
final netlist, DEF and synthesis netlist of the run, the sign-off's SPEF of
each corner, and the sign-off's own timing reports and per-endpoint facts of
both modes. The final netlist was timed again in four OpenSTA sessions of
the record's own (``func`` and ``shift``, each at SS and FF), one corner a session, with
the sign-off's SPEF and the project's constraints, and kept the worst path to
every endpoint. The typical corner was not timed again.

Sessions against the sign-off
-----------------------------

Every endpoint's worst slack in these sessions was compared with the sign-off's
facts of the same mode and corner.

.. list-table::
   :header-rows: 1

   * - Session
     - Endpoints, setup and hold
     - Largest gap (ps)
     - Sign-off's worst setup / hold (ps)
   * - func, SS
     - 48,549
     - 0.05
     - +50.3 / +30.4
   * - func, FF
     - 48,549
     - 0.44
     - +227.0 / +7.0
   * - shift, SS
     - 48,546
     - 0.05
     - +7,378.4 / +30.4
   * - shift, FF
     - 48,546
     - 0.44
     - +7,667.6 / +7.0

Two things had to be understood before the sessions agreed.

- The kit's clock gates condition their CLK to GCLK arcs on
  ``(ENA) + (!ENA * SE)``. OpenSTA reading the kit's Liberty as it stands
  stops the clock at all 16 gates in shift mode. The first shift session lost
  7,036 of the 24,273 endpoints without an error, those of the registers
  behind the gates (6,524 in ``u_regs``) and those fed only from them. The
  session script now reads a copy of each sequential library without that
  condition, as the sign-off does. The router is not affected, and its
  shift-mode session on the final database times all 24,273.
- The port budgets count from the register nearest the mean clock arrival. In
  plain OpenSTA the sign-off's helper counts the 16 SRAM clock pins in that
  mean, where the sign-off run leaves them out. At FF the sessions' reference register
  is ``u_intake.cid_free_map[263]`` at 157.5 ps, against the sign-off's
  ``u_regs.gen_drive[11].nsid_words[93]`` at 157.0 ps, so their port paths read
  up to 0.44 ps more hold slack. The other paths agree to 0.05 ps.

Figures below are the sign-off's where it reports the same endpoint, and
otherwise these sessions'.

Path classes
------------

A path takes the first class that it fits, in this order.

- Crossings: launched and captured on different clocks.
- Scan chains and test ports: ending on a scan input (SI), or starting or
  ending on ``scan_in``, ``scan_out``, ``scan_en`` or ``test_mode``.
- Pass-through: starting or ending in ``u_passthru`` or on a ``pt_`` port.
- Read return: ending on the read registers ``u_mem_banks.drv_rd_data`` and
  ``cq_rd_data``, or starting at one of the 14 large macros.
- Command ID table read: starting at a CID macro or ending on
  ``u_cid_table.lookup_entry``.
- SRAM inputs: ending on a macro's address, data, enable or chip enable pin.
- Ports by interface (RAID core, AXI slave, AXI master, APB, raw resets).
- Register block: starting or ending in ``u_regs``.
- Other internal paths.

Setup in func at SS
-------------------

The ten worst endpoints. Cells count the data path after the launching
register or port. Wire is the share of the data path delay spent in nets,
so a repeater on a long wire counts as a cell and not as wire.

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ps)
     - Cells
     - Wire
     - Class
   * - ``rc_sg_data[0]`` to ``u_prp_builder.pace_carry[0]``
     - +50.3
     - 13, 2 hold
     - 1.0%
     - RAID core
   * - ``s_axi_araddr[5]`` to ``u_axi_slave.burst_addr[16]``
     - +54.5
     - 13, 1 hold
     - 1.3%
     - AXI slave
   * - ``s_axi_rready`` to ``u_axi_slave.burst_left[6]``
     - +56.2
     - 13, 5 hold
     - 3.3%
     - AXI slave
   * - ``u_intake.room_map[12]`` to ``u_intake.res_room``
     - +59.9
     - 16
     - 2.4%
     - other internal
   * - ``s_axi_rready`` to ``u_axi_slave.burst_left[1]``
     - +65.5
     - 13, 4 hold
     - 3.4%
     - AXI slave
   * - ``u_prp_builder.pace_first`` to ``rc_sg_ready``
     - +66.4
     - 14
     - 1.0%
     - RAID core
   * - ``u_passthru.fwd_stage_b[167]`` to ``pt_out_data[167]``
     - +73.4
     - 2
     - 7.9%
     - pass-through
   * - ``u_doorbell.last_source[0]`` to ``u_doorbell.stage_base[55]``
     - +73.9
     - 19
     - 4.8%
     - other internal
   * - ``s_axi_wvalid`` to ``u_axi_slave.drv_wr_data[16]``
     - +75.1
     - 10, 5 hold
     - 5.7%
     - AXI slave
   * - ``s_axi_wvalid`` to ``u_axi_slave.drv_wr_data[89]``
     - +76.0
     - 10, 5 hold
     - 5.9%
     - AXI slave

The worst path of each class:

.. list-table::
   :header-rows: 1

   * - Class
     - Paths
     - Slack (ps)
     - Worst path
     - Cells
     - Wire
   * - RAID core ports
     - 317
     - +50.3
     - ``rc_sg_data[0]`` to ``u_prp_builder.pace_carry[0]``
     - 13
     - 1.0%
   * - AXI slave ports
     - 634
     - +54.5
     - ``s_axi_araddr[5]`` to ``u_axi_slave.burst_addr[16]``
     - 13
     - 1.3%
   * - Other internal
     - 5,739
     - +59.9
     - ``u_intake.room_map[12]`` to ``u_intake.res_room``
     - 16
     - 2.4%
   * - Pass-through
     - 888
     - +73.4
     - ``u_passthru.fwd_stage_b[167]`` to ``pt_out_data[167]``
     - 2
     - 7.9%
   * - Scan chains and test ports
     - 10,928
     - +78.1
     - ``u_passthru.fwd_stage_a[257]`` to ``scan_out[0]``
     - 7
     - 15.6%
   * - Register block
     - 3,473
     - +86.8
     - ``u_regs.access_addr[8]`` to ``u_regs.reg_rdata[5]``
     - 13
     - 5.3%
   * - Read return
     - 394
     - +101.8
     - ``u_mem_banks.read_select[2]`` to ``u_mem_banks.drv_rd_data[244]``
     - 14
     - 1.5%
   * - AXI master ports
     - 121
     - +112.4
     - ``m_axi_wready`` to ``u_doorbell.outstanding[1]``
     - 10
     - 1.9%
   * - SRAM inputs
     - 1,662
     - +158.8
     - ``u_intake.wr_drive[2]`` to ``ce_in`` of the east macro of ``u_pair_sq1``
     - 10
     - 9.1%
   * - Command ID table read
     - 34
     - +519.0
     - ``u_cid_table.lookup_done`` to ``u_cid_table.lookup_entry[16]``
     - 4
     - 2.4%
   * - Raw resets
     - 6
     - +715.4
     - ``rst_n`` to the bypass gate of its reset synchronizer
     - 7
     - 6.2%
   * - Crossings
     - 79
     - +527.7
     - ``u_apb_bridge.reg_addr[6]`` to ``u_regs.access_addr[6]``
     - 4
     - 4.1%
   * - APB ports
     - 80
     - +5,378.4
     - ``apb_psel`` to ``u_apb_bridge.state[0]``
     - 8
     - 7.5%

A path counts once for each endpoint and path group, so the crossings'
endpoints in ``u_regs`` also appear in the register block with their own
paths. The crossings are held to one core period by their max-delay
exception, and the figure is against that.

What limits each class, and what to try next:

- RAID core ports. Ten logic levels of the PRP builder's pacing carry after
  the 400 ps budget. The path also carries 62 ps in two hold buffers that sit
  between the pin and its port buffer, so every load of ``rc_sg_data[0]`` pays
  them. They serve the ``in_addr`` registers, which keep about +40 ps of hold
  at FF with them, while ``pace_carry[0]`` is clocked early (262.9 ps
  late-derated against the reference's 297.8 ps). The next step is to move them behind
  the port buffer onto the ``in_addr`` branch.
- AXI slave ports. The burst address increment after ``s_axi_araddr``
  (13 cells). The ``s_axi_rready`` and ``s_axi_wvalid`` paths carry four or
  five hold buffers. On the write data registers four of them sit between
  the enable mux and the flop, where they serve the hold of ``s_axi_wdata``
  (+15.8 ps at FF), and ``s_axi_wvalid``, which reaches all 256 registers,
  pays 157 ps for them at SS. The next step is to put that delay on the ``s_axi_wdata``
  branch ahead of the mux. These registers are port registers clocked late
  for the CQ pair, which is what makes their hold long.
- Other internal. Logic depth of the intake's SQ room check (16 cells,
  851 ps of data path) and of the doorbell unit's staging. No wire to speak
  of, so only restructuring the logic would help, and 60 ps is left.
- Pass-through. The output budget of 500 ps from the mean, against stage B
  clocked at 323.1 ps late-derated, 25 ps after the reference. Of the 371 ps
  from stage B to the pin, 193 ps is the flop's clock-to-output and 103 ps an
  INVx2, both slow for the nets they drive in the east strip. Upsizing the
  stage B flops and that inverter is the next step. The crossing of the row
  from stage A to stage B has +169.7 ps (eight repeaters, 18% wire).
- Scan chains and test ports. Chain 0 ends on a stage A flop in the west
  strip, while ``scan_out`` leaves at the north-east strip, and the path
  crosses the die through seven repeaters. Ending each chain nearer its pin
  would remove it.
- Register block. The register read multiplexer after the 10-bit address,
  13 cells deep.
- Read return. The pair select ``read_select`` drives 256 AND-OR inputs
  through a chain of eleven repeaters, nine of them BUFx3, which take 590 ps
  of the 826 ps data path. From the macros themselves the read return has
  +256.0 ps, with 239.8 ps of clock-to-output (218 ps and its 10% derate) and
  90 ps of wire from the ``rd_out`` pin down the channel. The select tree, not the macro or the
  wire over the row, is the limit. The repair should build a tree, or
  clone ``read_select`` for each half of a pair, rather than a chain. The
  macro figures are estimates on the typical-only model.
- AXI master ports, SRAM inputs, the command ID table read, the crossings
  and APB have 112 ps or more. The SRAM inputs are limited by the climb from
  the band to the pins in the channels (seven buffers, 9% wire).

Hold at SS and FF
-----------------

The worst hold path of each class in ``func``, and the hold buffers on the
paths of each class. A hold buffer is counted for the class of the tightest
worst hold path that passes through it, func at FF first, then func at SS and
shift. Six buffers that lie on no worst hold path are counted by the worst
setup path through them. The crossings have no hold check in ``func``. Their
buffers lie only on shift-mode paths, where the two clocks are timed as one.

.. list-table::
   :header-rows: 1

   * - Class
     - SS (ps)
     - FF (ps)
     - Hold buffers
     - Worst path at FF
   * - Pass-through
     - +43.4
     - +7.0
     - 1,092
     - ``pt_in_data[180]`` to ``u_passthru.fwd_stage_a[180]``
   * - SRAM inputs
     - +117.0
     - +10.3
     - 17
     - ``u_prp_builder.rows_data[0][72]`` to ``wd_in[32]`` of the east macro of ``u_pair_prp0``
   * - Scan chains and test ports
     - +30.4
     - +12.5
     - 4,672
     - ``u_prp_builder.exp_remain[5]`` to ``u_intake.chk_nsid[11]/SI``
   * - AXI slave ports
     - +49.2
     - +15.8
     - 1,179
     - ``s_axi_wdata[42]`` to ``u_axi_slave.drv_wr_data[42]``
   * - RAID core ports
     - +32.3
     - +16.6
     - 827
     - ``rc_cmd_data[93]`` to ``u_intake.in_cmd[93]``
   * - Other internal
     - +56.2
     - +18.8
     - 142
     - ``u_prp_builder.verdict_prp2[52]`` to ``u_intake.wr_prp2[52]``
   * - AXI master ports
     - +67.8
     - +26.7
     - 35
     - ``m_axi_awready`` to ``u_doorbell.bus_value[2]``
   * - Register block
     - +70.7
     - +27.6
     - 59
     - ``u_regs.flush_start[14]`` to ``u_cpl_scanner.flushing[14]``
   * - Read return
     - +105.3
     - +42.9
     - 0
     - ``u_mem_banks.cq_rd_data[8]`` to itself
   * - Command ID table read
     - +108.3
     - +44.6
     - 0
     - ``u_cid_table.lookup_entry[30]`` to itself
   * - APB ports
     - +140.6
     - +87.7
     - 0
     - ``apb_pwdata[19]`` to ``u_apb_bridge.reg_wdata[19]``
   * - Crossings, shift only
     - +60.1
     - +9.2
     - 29
     - ``u_apb_bridge.reg_addr[3]`` to ``u_regs.access_addr[3]``
   * - On no endpoint's worst path
     - 
     - 
     - 56
     - 
   * - Total
     - 
     - 
     - 8,108
     - 

The worst at SS is ``scan_in[22]`` to ``u_intake.cid_free_map[77]/SI``
(+30.4 ps). The 56 buffers on no endpoint's worst path sit on side branches
into logic, such as those after ``u_prp_builder.row_buf``, whose endpoints
take their worst path through another input.

The pass-through's hold buffers are all on its stage A inputs, 1,066 on the
288 data inputs and 26 on the 8 credit inputs. The scan buffers sit on 3,799
scan inputs. Where a neighbour in the chain feeds the input, the capture clock
at FF comes 5 to 56 ps (median 26 ps) after the launch, counted late against
early, with nothing but a wire between the two flops. Stitching each chain
along its clock leaves would remove most of them. The AXI slave's 1,179
buffers are on 329 endpoints, mostly the write data registers, which are
clocked late for the CQ pair.

Why the pass-through inputs are the limit at FF
-----------------------------------------------

From the sign-off's FF hold report of ``func``, abridged::

  0.0292    0.0437 ^ clkbuf_1_0__f_clk/Y (BUFx12f_ASAP7_75t_L)
  0.0004    0.1570 ^ u_regs.gen_drive[11].nsid_words[93]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
  0.0000    0.1570 v input external delay
  0.0069    0.1640 v pt_in_data[180] (in)
  0.0127    0.1767 v input10215/Y (BUFx3_ASAP7_75t_SL)
  0.0199    0.1966 v hold19540/Y (BUFx4_ASAP7_75t_R)
  0.0165    0.2131 v hold19541/Y (BUFx4_ASAP7_75t_R)
  0.0165    0.2297 v hold20928/Y (BUFx4_ASAP7_75t_R)
  0.0332    0.0500 ^ clkbuf_1_0__f_clk/Y (BUFx12f_ASAP7_75t_L)
  0.0017    0.2049 ^ u_passthru.fwd_stage_a[180]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  0.0100    0.2149   clock uncertainty
  0.0079    0.2228   library hold time
            0.0070   slack (MET)

The input budget's minimum delay is zero, counted from the register nearest
the mean clock arrival. For hold that register's clock is taken early, at
157.0 ps, which is 165.3 ps nominal before the 5% early derate. Stage A is
clocked in the pass-through window, above the mean by design, and is taken
late, at 204.9 ps, or 195.1 ps nominal. The stage therefore closes its hold
window 30 ps after the reference nominally, and the derates add 18 ps more.
6.3 ps of that falls on the trunk that both clock paths share up to
``clkbuf_1_0__f_clk``, which earns no reconvergence credit because the
reference's arrival enters as an input delay.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - Stage A late less reference early
     - 47.9
   * - Hold uncertainty
     - 10.0
   * - Hold time of the flop
     - 7.9
   * - Input path needed
     - 65.8
   * - Input path given
     - 72.7
   * - Slack
     - 7.0

The input path gives 7.0 ps of drive, 12.7 ps in the port buffer and 53.0 ps
in three hold buffers. Without them it would miss by 46 ps, which is why every
one of the 296 stage A inputs carries one to six hold buffers, 3.7 on average.
At SS the same paths keep +43.4 ps.

The routed repair keeps 10 ps of hold in hand. A router session on the final
database with the flow's two corners and its own extraction reads the worst of
these inputs at -0.1 ps (``fwd_stage_a[150]``) and ``fwd_stage_a[180]`` at
+0.9 ps at the fast corner, so the repair did not reach its margin here in its
own view either. In that session the
reference register is ``u_regs.gen_drive[6].db_bits[38]``, the one nearest
the mean at both corners at once, at 143.3 ps, 13.7 ps before the sign-off's,
while stage A reads 7.9 ps earlier than in the sign-off. The 7.0 ps at
sign-off is therefore not margin that the repair set aside. It comes from the
sign-off choosing a later reference register at FF. Why the repair stopped
short of its margin was not established, since the ECO log of run ``final2``
is not kept with the frozen layout. The setup of the same inputs is +192.1 ps
at SS, so more hold buffers would cost nothing there.

Stage A sits at 283.1 to 301.8 ps at SS (midway between early and late),
against a mean of 276.6 ps over all registers. The next step is to size the
stage A leaves into the lower part of the pass-through window, about 282 to 290 ps,
which by estimate gives the latest inputs about 7 ps of hold at FF. The
crossing of the row from stage A to stage B has +169.7 ps of setup to pay for
it.

Shift
-----

Scan shift runs both clocks at 100 MHz. The worst setup is +7,378.4 ps, on
``apb_psel`` to ``u_apb_bridge.state[0]`` under the 2 ns port budget of this
mode. The worst shift path proper is +7,511.2 ps, ``scan_in[23]`` to
``u_apb_bridge.apb_pready/SI``. Hold does not depend on the period, so the
worst hold paths are those of ``func``: +30.4 ps at SS on ``scan_in[22]`` and
+7.0 ps at FF on ``pt_in_data[180]``. The one class that differs is the
crossings, which ``shift`` times as a synchronous path with no exception. Its
worst is +9.2 ps at FF, ``u_apb_bridge.reg_addr[3]`` to
``u_regs.access_addr[3]``, and 29 hold buffers lie only on such paths. Those
paths end on functional inputs that a shift does not select, so the buffers
protect no shifting path.

Cells by class
--------------

``scripts/cell_classes.py`` classifies every instance by its name and master
and fails on one that fits no class. Areas are from the kit's LEF sizes.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells, final
     - um2, final
     - Cells, synthesis
     - um2, synthesis
   * - Logic from synthesis
     - 31,424
     - 3,097.6
     - 31,931
     - 3,110.7
   * - Scan flops (the mux is in the cell)
     - 10,904
     - 3,974.7
     - 10,904 plain flops
     - 3,179.8
   * - Reset synchronizer flops, off scan
     - 4
     - 1.5
     - 4
     - 1.5
   * - Clock gates
     - 16
     - 5.5
     - 16
     - 4.2
   * - Clock tree buffers
     - 1,487
     - 199.3
     - 
     - 
   * - Hold buffers
     - 8,108
     - 675.5
     - 
     - 
   * - Setup repair
     - 6,607
     - 528.5
     - 
     - 
   * - Slew and capacitance repair
     - 1,373
     - 137.8
     - 
     - 
   * - Port buffers
     - 1,742
     - 152.4
     - 
     - 
   * - Tie cells
     - 364
     - 15.9
     - 4
     - 0.2
   * - Standard cells without taps and fill
     - 62,029
     - 8,788.7
     - 42,859
     - 6,296.4
   * - Taps
     - 4,568
     - 133.2
     - 
     - 
   * - Fill, left out above
     - 654,353
     - 18,712.2
     - 
     - 
   * - SRAM macros
     - 16
     - 20,412.8
     - 16
     - 20,412.8

The clock tree holds 1,104 buffers of the tree builder, 229 delay buffers, 138
buffers for the registers feeding the macros and 16 tap and top buffers at the
pairs. Setup repair is 6,302 rebuffering cells and 305 cells of remapped
logic. The tie cells are the 4 of synthesis and 360 copies, one beside each
load. The final DEF and netlist give the same counts. Hold buffers are 7.69%
of the cell area.

The requirements' "about 48,000 standard cells (estimate) and 16 SRAM macros
as placed" compares with the 62,029 standard cells placed without taps and
fill, 29% over the estimate and well under the ceiling of 96,000. Layout added
19,170 cells to the 42,859 of synthesis, not the 6,000 that the plan's size
section expects. Hold buffers are 8,108 of them and setup repair 6,607, and
scan adds none, because each flop is swapped for its scan twin in place.

The choice of two PRP lanes still holds on these figures. A lane costs about
450 cells at synthesis, under 1% of the placed count. The 19,170 cells that
layout adds follow the ports, the flops and the timing repair, of which a lane
adds little, so with the trial's counts every lane count would land 29 to 32%
over 48,000 (61,994, 62,029, 62,604 and 63,437 cells for one to four lanes).
One lane would still save less than the spread between synthesis runs and
halve the PRP rate. That the layout additions do not depend on the lane count
is an assumption, as no other lane count was laid out.

Commands
--------

Each session, here ``func`` at SS, with the Makefile's library lists in the
environment (``FAST_LIB_FILES`` at FF)::

  PATH_LIB_FILES="$SLOW_LIB_FILES $MACRO_LIB_FILES" PATH_NETLIST=build/final2/final.v \
    PATH_SPEF=build/final2/signoff/parasitics/SS.spef PATH_SDC=constraints/func.sdc \
    PATH_OUT=build/h5/paths/func_SS sta -no_splash -threads 4 -exit scripts/path_classes.tcl

  python3 scripts/path_classes.py \
    --session func/FF build/h5/paths/func_FF --session func/SS build/h5/paths/func_SS \
    --session shift/FF build/h5/paths/shift_FF --session shift/SS build/h5/paths/shift_SS \
    --facts func/FF build/final2/signoff/timing/func/FF/sta.tsv \
    --facts func/SS build/final2/signoff/timing/func/SS/sta.tsv \
    --facts shift/FF build/final2/signoff/timing/shift/FF/sta.tsv \
    --facts shift/SS build/final2/signoff/timing/shift/SS/sta.tsv \
    --netlist build/final2/final.v

  python3 scripts/cell_classes.py --lef $CELL_LEFS $MACRO_LEFS --def build/final2/final.def \
    --netlist build/final2/final.v --netlist build/final2/synth/synth.v

A session takes one to two minutes on four threads. ``path_classes.py`` fails
when a report line cannot be read, when a report holds no path, or when an
endpoint differs from the sign-off's facts by more than 0.5 ps or is missing.
``tests/cases/path_report_unknown_step.sed`` renames one step of a report, and
the script then fails with "cannot read". ``tests/cases/cell_class_unknown.sed``
renames one hold buffer and gives another a NAND master, and
``cell_classes.py`` then fails naming both.

Not checked
-----------

- The typical corner was not timed again.
- The record's FF sessions read the port paths up to 0.44 ps looser than the sign-off,
  for the reason given above.
- Why the routed repair ended short of its 10 ps hold margin on the
  pass-through inputs, and whether a different lane count would add the same
  layout cells.
- Under the sign-off's extraction the SRAM clock pins read 288.2 to 297.5 ps
  nominal (late arrival over the 5% derate), against the plan's window of 275
  to 290 ps and the 276.8 to 286.1 ps that the ECO stage's own report gives
  on the router's extraction. The router session above reads the latter. The
  sign-off's clock checks pass, and the window is the plan's.
- Macro timing rests on the typical-only view, so the read return and SRAM
  input figures are estimates.
