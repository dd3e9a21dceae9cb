# Spike-detection engine, level spd_engine: the specification's limits.
# The project's signoff/spd_engine.toml includes this file; the flow, files, modes and
# everything that follows the implementation stay in that file.

kind = "block"
kit = "asap7"
cells = 230000                  # ceiling: twice the planned size, corrected at the first synthesis
                                # to about 115,000 cells at two lanes (first estimate 50,000 placed)

[limits]
ir_drop_pct = 2.0               # static drop on each supply rail

[routing]
top_layer = "M7"                # signal and clock routing on M1 to M7

[power.macro_mw]                # memory power at full access, for power and IR drop
fakeram7_256x256 = 3.0
fakeram_256x128 = 2.0
fakeram_256x64 = 1.2

# Clocks. One clock, clk: 1.1 GHz in the functional mode, 100 MHz in scan shift.
[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]     # [hold, setup]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Ports in the functional mode. Budgets count from the mean clock arrival at the
# registers, since both neighbours balance their trees to this block's.
[[timing.port]]
name = ["s_axis_*", "rst_n"]        # probe hub, west edge, beside its neighbour
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
load_ff = 5

[[timing.port]]
name = ["m_axis_*"]                 # event stream, east edge, crosses the die to the decoder cluster
modes = ["func"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.43]
load_ff = 10                        # the first repeater of the cross-die route

[[timing.port]]
name = ["*"]                        # test ports, held static in this mode, and the clock's driver
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Ports in scan shift: the tester's 30% of the 10 ns cycle each way.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Throughput and latency, from the bench's FIGURE lines, taken over every run that prints them.
# frame_cycles: cycles from the first beat of an ordinary frame to the first beat of the next,
# back to back with m_axis_tready high. cov_frame_cycles: the same for a covariance frame.
# event_latency_cycles: the largest, over the run's events, of the cycles from the accepted
# beat that completes an event to the event's m_axis handshake, with m_axis_tready high.
[[goal]]
figure = "bench_max_frame_cycles"
max = 256

[[goal]]
figure = "bench_max_cov_frame_cycles"
max = 512

[[goal]]
figure = "bench_max_event_latency_cycles"
max = 21

# Outline, fixed at RTL freeze: a 1.5:1 core holding the synthesised cells and the eight
# memories at 54% (263.25 x 175.50 um), with its margin to the die (266.49 x 177.66 um).
[[goal]]
figure = "die_area_um2"
max = 47345
