"""Cycle estimate of one reference step, in core_clk cycles, for LANES 4 to 9.

Assumptions:
- The step runs only after its whole STEP packet is in. Input beats arrive at
  100 MHz (1.4 core cycles a beat at 140 MHz) and each beat takes two writes into a 32-bit
  bank (weights into u_sol_bank, right-hand side into u_rhs_bank), so the slower of
  the two sets the rate. Crossing into the core adds a fixed latency.
- The first column load reads 8 template words (2-cycle SRAM latency), the weight
  and the right-hand side, and passes two pipelined adds for the diagonal.
- A pivot interval is the chain from one diagonal to the next: pivot chain 16, then
  the scale of L(k+1,k) and the last update of the next diagonal, 5 cycles each. It
  is charged to every column, also where column k+1 does not depend on column k, so
  it is an upper bound there. When the busiest lane has more operations for the
  column than the interval, the lane sets the interval instead. Updates that spill
  from one interval into the next and crossbar waits at LANES other than 8 are not
  modelled.
- Back substitution takes one broadcast of x(i) (3 cycles) and one FMA (5 cycles)
  per column, with the L reads fetched ahead.
- The result is read two values a beat from u_sol_bank (two core cycles a beat) and
  leaves at 100 MHz, so again the slower rate counts, plus the output crossing.
"""
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from reference import reference_problem

# Core cycles per fabric cycle: the core period is stated once, in design.json
sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "scripts"))
from core_period import core_period_ns  # noqa: E402

FABRIC_PERIOD_NS = 10.0
CLOCK_RATIO = FABRIC_PERIOD_NS / core_period_ns()
FMA_LATENCY = 5
PIVOT_CHAIN = 16
BROADCAST = 3
SRAM_LATENCY = 2
CROSSING = 6                      # skid buffer, FIFO and two-flop pointer synchronizer
BANK_WRITES_PER_BEAT = 2


def lane_operations(config, lanes):
    """Largest number of lane operations one column of the factorization gives any lane."""
    n = config.n
    busiest = []
    for k in range(n):
        rows = config.rows(k)
        load = [0] * lanes
        load[k % lanes] += len(rows) + 1                     # L and y scales
        for m in rows:
            load[m % lanes] += 1 + sum(1 for i in rows + [n] if i >= m)   # S, updates
        busiest.append(max(load))
    return busiest


def step_phases(problem, lanes):
    config = problem.configuration
    n = config.n
    beats_in = 1 + math.ceil((problem.primal_count + n) / 2)
    beats_out = 1 + math.ceil(n / 2) + 2
    beat_cycles = max(CLOCK_RATIO, BANK_WRITES_PER_BEAT)
    interval = FMA_LATENCY + FMA_LATENCY + PIVOT_CHAIN
    busiest = lane_operations(config, lanes)
    return [
        ("step packet in", math.ceil(beats_in * beat_cycles) + CROSSING),
        ("first column load", 8 + SRAM_LATENCY + 2 * FMA_LATENCY + 2),
        ("factorization", sum(max(interval, operations) for operations in busiest)),
        ("back substitution", n * (BROADCAST + FMA_LATENCY)),
        ("result out", math.ceil(beats_out * beat_cycles) + CROSSING),
    ]


def main():
    problem = reference_problem()
    for lanes in range(4, 10):
        phases = step_phases(problem, lanes)
        total = sum(cycles for _, cycles in phases)
        target = 6400 + 52800 // lanes
        print(f"LANES {lanes}")
        for name, cycles in phases:
            print(f"  {name:<20} {cycles:>6}")
        print(f"  {'total':<20} {total:>6}  target {target}  {'meets' if total <= target else 'MISSES'}")


if __name__ == "__main__":
    main()
