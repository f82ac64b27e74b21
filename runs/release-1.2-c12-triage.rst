.. -----------------------------------------------------------------------------
.. release-1.2-c12-triage.rst : hold-repaired endpoints by class, written by make triage
.. -----------------------------------------------------------------------------

The hold triage of run 45fe4da sorted the 5,214 hold-repair cells (394.9 um2) and the 5,282
endpoints that they reach into the classes of the specification, section 10.2, in the table below.
Each class gives the worst hold slack in ps in both modes at SS and FF, the corners at which the
layout flow repairs hold. Before is the tree stage's database just ahead of its repair, with
placement parasitics. After is the final layout with extracted parasitics. A cell that feeds
endpoints of several classes is shared out between them.

===============  =========  =====  ========  =====  ======  ======  ======  =====  ======  =====  ======  =====
\                                                   func, SS        func, FF       shift, SS      shift, FF
--------------------------------------------------  --------------  -------------  -------------  -------------
Class            Endpoints  Cells  Area um2  Share  Before  After   Before  After  Before  After  Before  After
===============  =========  =====  ========  =====  ======  ======  ======  =====  ======  =====  ======  =====
domain crossing  290        424    26.9      6.8%   +85.0   +111.2  +35.1   +47.0  -1.1    +32.0  -10.4   +10.4
macro pin        550        1,002  49.2      12.5%  +34.6   +93.1   -11.1   +24.0  +34.6   +93.1  -11.1   +24.0
scan hop         3,718      3,733  266.6     67.5%  +13.3   +44.9   -0.0    +14.6  +13.3   +44.9  -0.0    +14.6
port             107        107    7.8       2.0%   +88.2   +106.6  +38.2   +47.9  +14.4   +41.8  +14.9   +26.6
within a domain  617        1,019  44.3      11.2%  +13.6   +46.0   -3.8    +11.8  +13.6   +46.0  -3.8    +11.8
untimed          0          0      0.0       0.0%   n/a     n/a     n/a     n/a    n/a     n/a    n/a     n/a
===============  =========  =====  ========  =====  ======  ======  ======  =====  ======  =====  ======  =====

The worst endpoint of each class after repair is listed below.

* domain crossing: ``u_egress_staging.g_odu_count[11].g_bit[3].u_sync.stage1$_DFF_P_/D from u_egress_staging.write_gray[91]$_DFFE_PP_/QN in shift at FF``
* macro pin: ``u_packet_buffer.g_ram[3].u_bank.u_macro/wd_in[126] from u_packet_buffer.queue_data_q[3][0][126]$_DFFE_PP_/QN in shift at FF``
* scan hop: ``u_packet_buffer.free_q[8][1]$_SDFF_PP0_/SI from u_packet_buffer.g_reader[8].room_q[1]$_DFF_P_/QN in shift at FF``
* port: ``apb_prdata[17] from u_apb_bridge.apb_prdata[17]$_SDFF_PP0_/QN in shift at FF``
* within a domain: ``u_packet_buffer.crc_done_q[1]$_DFF_P_/D from u_packet_buffer.crc_a_done_q[1]$_DFF_P_/QN in shift at FF``

Each port cell is judged against the view of the repair step that placed it, timed in both modes
with the sign-off constraints, against the port margin of 14.0 ps: the stage's database before its
setup step for a cell of that step, and the database between its setup and hold steps for a cell of
the hold step. The port cells are listed below.

* ``apb_prdata[17]`` takes ``hold14668`` in the global route stage's hold step; that step's view gave it +13.2 ps in shift at FF, after +15.1 ps before the setup step; the setup step changed no cell on its worst path
* ``apb_prdata[3]`` takes ``hold14659`` in the global route stage's hold step; that step's view gave it +13.1 ps in shift at FF, after +15.0 ps before the setup step; the setup step changed no cell on its worst path
* ``egr_data[100]`` takes ``hold14628`` in the global route stage's hold step; that step's view gave it +10.2 ps in shift at FF
* ``egr_data[101]`` takes ``hold14552`` in the global route stage's hold step; that step's view gave it +11.5 ps in shift at FF
* ``egr_data[103]`` takes ``hold14554`` in the global route stage's hold step; that step's view gave it +11.7 ps in shift at FF
* ``egr_data[104]`` takes ``hold14583`` in the global route stage's hold step; that step's view gave it +12.8 ps in shift at FF, after +14.9 ps before the setup step; the setup step changed no cell on its worst path
* ``egr_data[105]`` takes ``hold14643`` in the global route stage's hold step; that step's view gave it +11.2 ps in shift at FF
* ``egr_data[106]`` takes ``hold14571`` in the global route stage's hold step; that step's view gave it +12.3 ps in shift at FF, after +14.4 ps before the setup step; the setup step changed no cell on its worst path
* ``egr_data[107]`` takes ``hold14642`` in the global route stage's hold step; that step's view gave it +11.0 ps in shift at FF
* ``egr_data[108]`` takes ``hold14577`` in the global route stage's hold step; that step's view gave it +12.6 ps in shift at FF, after +14.7 ps before the setup step; the setup step changed no cell on its worst path
* ``egr_data[109]`` takes ``hold14585`` in the global route stage's hold step; that step's view gave it +12.9 ps in shift at FF, after +14.9 ps before the setup step; the setup step changed no cell on its worst path
* ``egr_data[110]`` takes ``hold14574`` in the global route stage's hold step; that step's view gave it +12.5 ps in shift at FF, after +14.6 ps before the setup step; the setup step changed no cell on its worst path
* ``egr_data[111]`` takes ``hold14580`` in the global route stage's hold step; that step's view gave it +12.7 ps in shift at FF, after +14.8 ps before the setup step; the setup step changed no cell on its worst path
* ``egr_data[112]`` takes ``hold14591`` in the global route stage's hold step; that step's view gave it +13.1 ps in shift at FF, after +15.2 ps before the setup step; the setup step changed no cell on its worst path
* ``egr_data[113]`` takes ``hold14637`` in the global route stage's hold step; that step's view gave it +10.7 ps in shift at FF
* ``egr_data[114]`` takes ``hold14558`` in the global route stage's hold step; that step's view gave it +11.8 ps in shift at FF
* ``egr_data[116]`` takes ``hold14556`` in the global route stage's hold step; that step's view gave it +11.7 ps in shift at FF
* ``egr_data[117]`` takes ``hold14567`` in the global route stage's hold step; that step's view gave it +12.2 ps in shift at FF, after +14.3 ps before the setup step; the setup step changed no cell on its worst path
* ``egr_data[11]`` takes ``hold14610`` in the global route stage's hold step; that step's view gave it +13.9 ps in shift at FF, after +16.0 ps before the setup step; the setup step changed no cell on its worst path
* ``egr_data[121]`` takes ``hold14611`` in the global route stage's hold step; that step's view gave it +13.9 ps in shift at FF, after +16.0 ps before the setup step; the setup step changed no cell on its worst path
* ``egr_data[122]`` takes ``hold14575`` in the global route stage's hold step; that step's view gave it +12.6 ps in shift at FF, after +14.7 ps before the setup step; the setup step changed no cell on its worst path
* ``egr_data[123]`` takes ``hold14606`` in the global route stage's hold step; that step's view gave it +13.8 ps in shift at FF, after +15.8 ps before the setup step; the setup step changed no cell on its worst path
* ``egr_data[12]`` takes ``hold14572`` in the global route stage's hold step; that step's view gave it +12.4 ps in shift at FF, after +14.5 ps before the setup step; the setup step changed no cell on its worst path
* ``egr_data[13]`` takes ``hold14573`` in the global route stage's hold step; that step's view gave it +12.4 ps in shift at FF, after +14.5 ps before the setup step; the setup step changed no cell on its worst path
* ``egr_data[15]`` takes ``hold14590`` in the global route stage's hold step; that step's view gave it +13.1 ps in shift at FF, after +15.2 ps before the setup step; the setup step changed no cell on its worst path
* ``egr_data[18]`` takes ``hold14559`` in the global route stage's hold step; that step's view gave it +11.9 ps in shift at FF
* ``egr_data[19]`` takes ``hold14640`` in the global route stage's hold step; that step's view gave it +10.8 ps in shift at FF
* ``egr_data[1]`` takes ``hold14604`` in the global route stage's hold step; that step's view gave it +13.7 ps in shift at FF, after +15.8 ps before the setup step; the setup step changed no cell on its worst path
* ``egr_data[20]`` takes ``hold14566`` in the global route stage's hold step; that step's view gave it +12.2 ps in shift at FF, after +14.3 ps before the setup step; the setup step changed no cell on its worst path
* ``egr_data[21]`` takes ``hold14653`` in the global route stage's hold step; that step's view gave it +12.0 ps in shift at FF, after +14.1 ps before the setup step; the setup step changed no cell on its worst path
* ``egr_data[22]`` takes ``hold14555`` in the global route stage's hold step; that step's view gave it +11.7 ps in shift at FF
* ``egr_data[25]`` takes ``hold14562`` in the global route stage's hold step; that step's view gave it +12.0 ps in shift at FF, after +14.1 ps before the setup step; the setup step changed no cell on its worst path
* ``egr_data[26]`` takes ``hold14568`` in the global route stage's hold step; that step's view gave it +12.2 ps in shift at FF, after +14.3 ps before the setup step; the setup step changed no cell on its worst path
* ``egr_data[27]`` takes ``hold14592`` in the global route stage's hold step; that step's view gave it +13.2 ps in shift at FF, after +15.3 ps before the setup step; the setup step changed no cell on its worst path
* ``egr_data[28]`` takes ``hold14646`` in the global route stage's hold step; that step's view gave it +11.4 ps in shift at FF
* ``egr_data[30]`` takes ``hold14603`` in the global route stage's hold step; that step's view gave it +13.7 ps in shift at FF, after +15.8 ps before the setup step; the setup step changed no cell on its worst path
* ``egr_data[32]`` takes ``hold14598`` in the global route stage's hold step; that step's view gave it +13.4 ps in shift at FF, after +15.5 ps before the setup step; the setup step changed no cell on its worst path
* ``egr_data[33]`` takes ``hold14595`` in the global route stage's hold step; that step's view gave it +13.4 ps in shift at FF, after +15.5 ps before the setup step; the setup step changed no cell on its worst path
* ``egr_data[34]`` takes ``hold14599`` in the global route stage's hold step; that step's view gave it +13.5 ps in shift at FF, after +15.6 ps before the setup step; the setup step changed no cell on its worst path
* ``egr_data[35]`` takes ``hold14584`` in the global route stage's hold step; that step's view gave it +12.8 ps in shift at FF, after +15.0 ps before the setup step; the setup step changed no cell on its worst path
* ``egr_data[36]`` takes ``hold14586`` in the global route stage's hold step; that step's view gave it +12.9 ps in shift at FF, after +15.0 ps before the setup step; the setup step changed no cell on its worst path
* ``egr_data[37]`` takes ``hold14589`` in the global route stage's hold step; that step's view gave it +13.1 ps in shift at FF, after +15.2 ps before the setup step; the setup step changed no cell on its worst path
* ``egr_data[38]`` takes ``hold14593`` in the global route stage's hold step; that step's view gave it +13.2 ps in shift at FF, after +15.3 ps before the setup step; the setup step changed no cell on its worst path
* ``egr_data[39]`` takes ``hold14587`` in the global route stage's hold step; that step's view gave it +13.0 ps in shift at FF, after +15.1 ps before the setup step; the setup step changed no cell on its worst path
* ``egr_data[40]`` takes ``hold14579`` in the global route stage's hold step; that step's view gave it +12.7 ps in shift at FF, after +14.8 ps before the setup step; the setup step changed no cell on its worst path
* ``egr_data[42]`` takes ``hold14550`` in the global route stage's hold step; that step's view gave it +11.4 ps in shift at FF
* ``egr_data[43]`` takes ``hold14564`` in the global route stage's hold step; that step's view gave it +12.2 ps in shift at FF, after +14.3 ps before the setup step; the setup step changed no cell on its worst path
* ``egr_data[44]`` takes ``hold14582`` in the global route stage's hold step; that step's view gave it +12.8 ps in shift at FF, after +14.9 ps before the setup step; the setup step changed no cell on its worst path
* ``egr_data[45]`` takes ``hold14609`` in the global route stage's hold step; that step's view gave it +13.9 ps in shift at FF, after +15.9 ps before the setup step; the setup step changed no cell on its worst path
* ``egr_data[46]`` takes ``hold14588`` in the global route stage's hold step; that step's view gave it +13.0 ps in shift at FF, after +15.1 ps before the setup step; the setup step changed no cell on its worst path
* ``egr_data[47]`` takes ``hold14654`` in the global route stage's hold step; that step's view gave it +12.2 ps in shift at FF, after +14.2 ps before the setup step; the setup step changed no cell on its worst path
* ``egr_data[48]`` takes ``hold14649`` in the global route stage's hold step; that step's view gave it +11.7 ps in shift at FF
* ``egr_data[49]`` takes ``hold14563`` in the global route stage's hold step; that step's view gave it +12.1 ps in shift at FF, after +14.2 ps before the setup step; the setup step changed no cell on its worst path
* ``egr_data[51]`` takes ``hold14652`` in the global route stage's hold step; that step's view gave it +12.0 ps in shift at FF, after +14.1 ps before the setup step; the setup step changed no cell on its worst path
* ``egr_data[52]`` takes ``hold14605`` in the global route stage's hold step; that step's view gave it +13.7 ps in shift at FF, after +15.8 ps before the setup step; the setup step changed no cell on its worst path
* ``egr_data[53]`` takes ``hold14561`` in the global route stage's hold step; that step's view gave it +12.0 ps in shift at FF, after +14.1 ps before the setup step; the setup step changed no cell on its worst path
* ``egr_data[54]`` takes ``hold14594`` in the global route stage's hold step; that step's view gave it +13.3 ps in shift at FF, after +15.4 ps before the setup step; the setup step changed no cell on its worst path
* ``egr_data[56]`` takes ``hold14601`` in the global route stage's hold step; that step's view gave it +13.5 ps in shift at FF, after +15.6 ps before the setup step; the setup step changed no cell on its worst path
* ``egr_data[57]`` takes ``hold14596`` in the global route stage's hold step; that step's view gave it +13.4 ps in shift at FF, after +15.5 ps before the setup step; the setup step changed no cell on its worst path
* ``egr_data[58]`` takes ``hold14565`` in the global route stage's hold step; that step's view gave it +12.2 ps in shift at FF, after +14.3 ps before the setup step; the setup step changed no cell on its worst path
* ``egr_data[59]`` takes ``hold14581`` in the global route stage's hold step; that step's view gave it +12.8 ps in shift at FF, after +14.9 ps before the setup step; the setup step changed no cell on its worst path
* ``egr_data[60]`` takes ``hold14602`` in the global route stage's hold step; that step's view gave it +13.5 ps in shift at FF, after +15.6 ps before the setup step; the setup step changed no cell on its worst path
* ``egr_data[61]`` takes ``hold14634`` in the global route stage's hold step; that step's view gave it +10.5 ps in shift at FF
* ``egr_data[62]`` takes ``hold14569`` in the global route stage's hold step; that step's view gave it +12.3 ps in shift at FF, after +14.3 ps before the setup step; the setup step changed no cell on its worst path
* ``egr_data[63]`` takes ``hold14560`` in the global route stage's hold step; that step's view gave it +11.9 ps in shift at FF
* ``egr_data[64]`` takes ``hold14578`` in the global route stage's hold step; that step's view gave it +12.6 ps in shift at FF, after +14.7 ps before the setup step; the setup step changed no cell on its worst path
* ``egr_data[65]`` takes ``hold14549`` in the global route stage's hold step; that step's view gave it +11.3 ps in shift at FF
* ``egr_data[67]`` takes ``hold14631`` in the global route stage's hold step; that step's view gave it +10.3 ps in shift at FF
* ``egr_data[68]`` takes ``hold14551`` in the global route stage's hold step; that step's view gave it +11.5 ps in shift at FF
* ``egr_data[69]`` takes ``hold14629`` in the global route stage's hold step; that step's view gave it +10.3 ps in shift at FF
* ``egr_data[70]`` takes ``hold14570`` in the global route stage's hold step; that step's view gave it +12.3 ps in shift at FF, after +14.4 ps before the setup step; the setup step changed no cell on its worst path
* ``egr_data[71]`` takes ``hold14645`` in the global route stage's hold step; that step's view gave it +11.3 ps in shift at FF
* ``egr_data[72]`` takes ``hold14650`` in the global route stage's hold step; that step's view gave it +11.8 ps in shift at FF
* ``egr_data[73]`` takes ``hold14639`` in the global route stage's hold step; that step's view gave it +10.7 ps in shift at FF
* ``egr_data[74]`` takes ``hold14627`` in the global route stage's hold step; that step's view gave it +10.1 ps in shift at FF
* ``egr_data[75]`` takes ``hold14623`` in the global route stage's hold step; that step's view gave it +9.8 ps in shift at FF
* ``egr_data[76]`` takes ``hold14576`` in the global route stage's hold step; that step's view gave it +12.6 ps in shift at FF, after +14.7 ps before the setup step; the setup step changed no cell on its worst path
* ``egr_data[77]`` takes ``hold14621`` in the global route stage's hold step; that step's view gave it +9.7 ps in shift at FF
* ``egr_data[78]`` takes ``hold14624`` in the global route stage's hold step; that step's view gave it +9.8 ps in shift at FF
* ``egr_data[79]`` takes ``hold14636`` in the global route stage's hold step; that step's view gave it +10.7 ps in shift at FF
* ``egr_data[7]`` takes ``hold14607`` in the global route stage's hold step; that step's view gave it +13.8 ps in shift at FF, after +15.9 ps before the setup step; the setup step changed no cell on its worst path
* ``egr_data[80]`` takes ``hold14635`` in the global route stage's hold step; that step's view gave it +10.5 ps in shift at FF
* ``egr_data[81]`` takes ``hold14619`` in the global route stage's hold step; that step's view gave it +9.3 ps in shift at FF
* ``egr_data[82]`` takes ``hold14547`` in the global route stage's hold step; that step's view gave it +11.0 ps in shift at FF
* ``egr_data[83]`` takes ``hold14615`` in the global route stage's hold step; that step's view gave it +8.3 ps in shift at FF
* ``egr_data[84]`` takes ``hold14626`` in the global route stage's hold step; that step's view gave it +10.1 ps in shift at FF
* ``egr_data[85]`` takes ``hold14618`` in the global route stage's hold step; that step's view gave it +9.2 ps in shift at FF
* ``egr_data[86]`` takes ``hold14616`` in the global route stage's hold step; that step's view gave it +8.7 ps in shift at FF
* ``egr_data[87]`` takes ``hold14665`` in the global route stage's hold step; that step's view gave it +10.4 ps in shift at FF
* ``egr_data[88]`` takes ``hold14617`` in the global route stage's hold step; that step's view gave it +9.0 ps in shift at FF
* ``egr_data[89]`` takes ``hold14625`` in the global route stage's hold step; that step's view gave it +10.1 ps in shift at FF
* ``egr_data[8]`` takes ``hold14651`` in the global route stage's hold step; that step's view gave it +11.8 ps in shift at FF
* ``egr_data[90]`` takes ``hold14622`` in the global route stage's hold step; that step's view gave it +9.7 ps in shift at FF
* ``egr_data[91]`` takes ``hold14620`` in the global route stage's hold step; that step's view gave it +9.4 ps in shift at FF
* ``egr_data[92]`` takes ``hold14553`` in the global route stage's hold step; that step's view gave it +11.6 ps in shift at FF
* ``egr_data[93]`` takes ``hold14630`` in the global route stage's hold step; that step's view gave it +10.3 ps in shift at FF
* ``egr_data[94]`` takes ``hold14632`` in the global route stage's hold step; that step's view gave it +10.4 ps in shift at FF
* ``egr_data[95]`` takes ``hold14557`` in the global route stage's hold step; that step's view gave it +11.7 ps in shift at FF
* ``egr_data[96]`` takes ``hold14641`` in the global route stage's hold step; that step's view gave it +10.9 ps in shift at FF
* ``egr_data[97]`` takes ``hold14633`` in the global route stage's hold step; that step's view gave it +10.4 ps in shift at FF
* ``egr_data[98]`` takes ``hold14548`` in the global route stage's hold step; that step's view gave it +11.1 ps in shift at FF
* ``egr_data[99]`` takes ``hold14644`` in the global route stage's hold step; that step's view gave it +11.3 ps in shift at FF
* ``egr_data[9]`` takes ``hold14608`` in the global route stage's hold step; that step's view gave it +13.8 ps in shift at FF, after +15.9 ps before the setup step; the setup step changed no cell on its worst path
* ``ing_xoff[4]`` takes ``hold14655`` in the global route stage's hold step; that step's view gave it +12.3 ps in shift at FF
* ``ing_xoff[9]`` takes ``hold14656`` in the global route stage's hold step; that step's view gave it +12.7 ps in shift at FF
* ``u_gfp_encap.g_first[1].first_q[97]$_DFF_P_/SI`` takes ``hold14703`` in the global route stage's hold step; that step's view gave it +11.8 ps in shift at SS
* ``u_idle_ctrl.picked_q[8][5]$_SDFF_PP0_/SI`` takes ``hold14670`` in the global route stage's hold step; that step's view gave it +3.9 ps in shift at SS

This file was written by ``scripts/hold_triage.py`` (``make triage``) from the timer figures of
``build/c12/flow/orfs/results/asap7/bijapur_gfp/base/6_final.odb`` and
``build/c12/flow/orfs/results/asap7/bijapur_gfp/base/4_cts_unrepaired.odb``.
