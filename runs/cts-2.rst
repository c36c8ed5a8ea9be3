cts-2: SRAM clocks from their own clock gates' branches, SLVT tree
===================================================================

The second clock tree stage ran on the placed database of commit 7bf2de4's flow, rebuilt from a clean build folder
(place-5 repeated exactly: WNS -28.4 ps, TNS -63.9 ps, hold -15.0 ps at ideal clocks). Two changes followed from
cts-1:

- Each SRAM clock pin now takes a buffer beside the clock gate of its own clock that lies nearest, driven from that
  gate's ungated input. In rounds, further buffers go ahead of each pin until it is no more than 60 ps ahead of the
  core_clk mean register latency at SS (20 ps for fb_clk, which takes no offsets). In cts-1 the pins hung on distant
  register leaves and arrived up to 246 ps late.
- The tree buffers are SLVT (``BUFx12_ASAP7_75t_SL``, leaves ``BUFx8_ASAP7_75t_SL``) to bring the gated branches
  closer to 350 ps.

The stage took about 12 minutes on 4 threads. The buffer rounds placed 1 to 4 buffers a pin::

    gen_lane[0].u_lane/u_acc_ram/u_macro/rclk (core_clk): 3 buffers, 45.1 ps ahead of the mean
    u_bl_filter/u_history/u_macro/wclk (core_clk): 4 buffers, 60.7 ps ahead of the mean
    u_obs_capture/gen_phase[0].u_ram/u_macro/wclk (fb_clk): 3 buffers, 0.7 ps ahead of the mean
    u_obs_capture/gen_phase[3].u_ram/u_macro/rclk (core_clk): 1 buffers, -50.9 ps ahead of the mean
    [INFO RSZ-0046] Found 2877 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4060 hold buffers.

Sixteen core_clk pins lie 34 to 61 ps ahead of the mean and one (``u_obs_capture/gen_phase[3].u_ram/u_macro/rclk``,
whose nearest core_clk gate is far off) 51 ps behind it. These are the scheduled offsets of the design; the four
fb_clk write clocks come within 19 ps of their mean.

From ``4_cts.rpt`` (registers only; insertion is the arrival midway between early and late):

========= ====== ============== ============== ============== =========
clock     corner insertion min  insertion mean insertion max  skew (ps)
========= ====== ============== ============== ============== =========
core_clk  SS     334.8          368.8          421.6          86.7
core_clk  FF     206.0          231.3          278.5          72.4
fb_clk    SS     197.9          211.2          215.7          17.7
fb_clk    FF     125.4          131.4          134.9          9.5
apb_clk   SS     171.7          174.4          177.1          5.3
apb_clk   FF     103.3          106.3          110.4          7.1
========= ====== ============== ============== ============== =========

=================== ============== ============== ==============
figure              place-5        cts-1          cts-2
=================== ============== ============== ==============
setup WNS, SS (ps)  -28.4          -149.4         -8.2
setup TNS, SS (ps)  -63.9          -5,847.0       -15.1
setup WNS, FF (ps)                 169.2          305.0
hold WNS, SS (ps)   -15.0          19.2           19.5
hold WNS, FF (ps)                  8.5            8.1
hold buffers                       8,588 (3.61%)  4,060 (1.74%)
design area (um2)   20,359         21,383         21,052
=================== ============== ============== ==============

The hold buffers halved, since the macro inputs are now captured ahead of their launching registers. The remaining
setup miss is inside the band-limiting filter (``u_bl_filter/tap[0][43]`` to ``high[2][22]``), whose gated clock
``u_bl_filter/gclk`` has 1,482 sinks spread over the middle of the L (74.8 um average sink wire, 157 leaf buffers,
depth 4 to 5 below the gate). That branch also sets the core_clk maximum insertion: 183 ps reach the clock gate, and
five buffer levels follow it. core_clk still misses both limits at SS (368.8 ps mean insertion for 350, 86.7 ps skew
for 80); fb_clk meets both.

Not checked here: the shift mode, and the figures against extracted parasitics.
