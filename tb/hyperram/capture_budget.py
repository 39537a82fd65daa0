#!/usr/bin/env python3
"""Read capture budget for the HyperRAM PHY."""

import sys

BEAT_PS = 5000          # half a 100 MHz clock
TAPS = 128
MIN_GAP = 4
HALF_BEAT_TAPS = 100    # 2.5 ns at the nominal 25 ps tap

# Every device, FPGA and board figure is assumed, in ps
DEVICE = {
    "tCKD min (CK to DQ valid)": 1000,
    "tCKD max": 7000,
    "tDSS/tDSH (RWDS to DQ skew)": 800,
    "CK duty-cycle distortion at the device": 250,
}
FPGA = {
    "DQ to RWDS input skew, same bank and code": 150,
    "IDDRX2F setup plus hold window / 2": 150,
    "clock jitter and PLL phase error": 100,
    "slot spacing error, edge clock duty cycle": 200,
    "drift after training, temperature and voltage": 400,
}
BOARD_PS = 2 * 300       # CK out and data back, matched traces
# PHY output register, CK phase, FPGA clock-to-pad, pad-to-IDDR, retiming
FIXED_PS = 10000 + 2500 + 4000 + 1500 + 10000

# RWDS eyes at the capture register: duty-cycle distortion and jitter taken off
# the 5 ns beat, and a narrower eye for margin
EYES_PS = (BEAT_PS - 2 * DEVICE["CK duty-cycle distortion at the device"] -
           2 * FPGA["clock jitter and PLL phase error"], 3400)


def passes(select, tap, delay, tap_ps, eye_ps):
    instant = select * (BEAT_PS // 2) - tap * tap_ps - delay
    phase = instant % BEAT_PS
    closed = (BEAT_PS - eye_ps) / 2
    return closed <= phase <= BEAT_PS - closed


def margin(select, tap, delay, tap_ps):
    instant = select * (BEAT_PS // 2) - tap * tap_ps - delay
    phase = instant % BEAT_PS
    return min(phase, BEAT_PS - phase)


def edge_margin(select, tap, delay, tap_ps, eye_ps):
    """Distance from the sample to the nearer edge of the RWDS eye."""
    return margin(select, tap, delay, tap_ps) - (BEAT_PS - eye_ps) // 2


def votes(select, tap, delay, tap_ps):
    """Net phase detector vote of the slot half a beat after the sample.

    The falling and rising RWDS transitions sit the duty-cycle distortion
    either side of their middle. A vote inside the IDDR window is random and
    counts as zero. A positive vote asks for one tap more."""
    instant = (1 - select) * (BEAT_PS // 2) - tap * tap_ps - delay
    if select == 1:
        instant += BEAT_PS
    x = (instant + BEAT_PS // 2) % BEAT_PS - BEAT_PS // 2
    window = FPGA["IDDRX2F setup plus hold window / 2"]
    total = 0
    for transition in (DEVICE["CK duty-cycle distortion at the device"],
                       -DEVICE["CK duty-cycle distortion at the device"]):
        if x > transition + window:
            total += 1
        elif x < transition - window:
            total -= 1
    return total


def settle(select, tap, delay, tap_ps):
    """Step the tap until the votes balance, hopping slots at either end."""
    for _ in range(4 * TAPS):
        vote = votes(select, tap, delay, tap_ps)
        if vote == 0:
            return select, tap
        if vote > 0 and tap == TAPS - 1:
            select, tap = 1 - select, TAPS - 1 - HALF_BEAT_TAPS
        elif vote < 0 and tap == 0:
            select, tap = 1 - select, HALF_BEAT_TAPS
        else:
            tap += 1 if vote > 0 else -1
    return None


def tracked(delay, tap_ps, eye_ps, drift):
    """Worst eye-edge distance while the delay drifts from the trained point."""
    pick = train(delay, tap_ps, eye_ps, "two slots, gap rule")
    if pick is None:
        return -BEAT_PS
    worst = BEAT_PS
    for sign in (1, -1):
        state = settle(pick[0], pick[1], delay, tap_ps)
        for step in range(0, drift + 1, 20):
            if state is None:
                return -BEAT_PS
            state = settle(state[0], state[1], delay + sign * step, tap_ps)
            if state is None:
                return -BEAT_PS
            worst = min(worst, edge_margin(state[0], state[1], delay + sign * step,
                                           tap_ps, eye_ps))
    return worst


def longest_run(results, selects):
    best_length, best_end, best_select = 0, 0, 0
    for select in selects:
        run = 0
        for tap in range(TAPS):
            run = run + 1 if results[select][tap] else 0
            if run > best_length:
                best_length, best_end, best_select = run, tap, select
    if best_length == 0:
        return None
    return best_select, best_end - (best_length - 1) // 2


def window_runs(passed):
    """Failing run from tap 0, first gap after a pass, failing run to tap 127."""
    low = gap = high = None
    tap = 0
    if not passed[0]:
        while tap < TAPS and not passed[tap]:
            tap += 1
        if tap == TAPS:
            return None, None, None
        low = tap - 1
    while tap < TAPS:
        while tap < TAPS and passed[tap]:
            tap += 1
        if tap == TAPS:
            break
        start = tap
        while tap < TAPS and not passed[tap]:
            tap += 1
        if tap == TAPS:
            high = start
        elif tap - start >= MIN_GAP:
            gap = (start + tap - 1) // 2
            break
    return low, gap, high


def gap_rule(results):
    """The controller's rule, as in rme_hyperram_training."""
    runs = [window_runs(results[0]), window_runs(results[1])]
    for select in (0, 1):
        if runs[select][1] is not None:
            return 1 - select, runs[select][1]
    for select in (0, 1):
        other = 1 - select
        if runs[select][2] is not None and runs[other][0] is not None:
            center = (runs[select][2] + runs[other][0] + HALF_BEAT_TAPS) // 2
            if center < TAPS:
                return other, center
            return select, center - HALF_BEAT_TAPS
    return longest_run(results, (0, 1))


def train(delay, tap_ps, eye_ps, method):
    results = [[passes(select, tap, delay, tap_ps, eye_ps) for tap in range(TAPS)]
               for select in (0, 1)]
    if method == "taps only":
        return longest_run(results, (0,))
    if method == "two slots, longest run":
        return longest_run(results, (0, 1))
    return gap_rule(results)


def sweep(tap_ps, eye_ps, method):
    low = FIXED_PS + BOARD_PS + DEVICE["tCKD min (CK to DQ valid)"] - 1000
    high = FIXED_PS + BOARD_PS + DEVICE["tCKD max"] + 1000
    drift = FPGA["drift after training, temperature and voltage"]
    worst = (BEAT_PS, 0)
    for delay in range(low, high + 1, 20):
        if method == "gap rule, tracking":
            value = tracked(delay, tap_ps, eye_ps, drift)
        else:
            pick = train(delay, tap_ps, eye_ps, method)
            value = -BEAT_PS if pick is None else \
                edge_margin(pick[0], pick[1], delay, tap_ps, eye_ps)
        if value < worst[0]:
            worst = (value, delay)
    return worst, (low, high)


# Sweep the training rules over the delay range, then the tracking
def main():
    # Take another RWDS to DQ skew from the command line
    for argument in sys.argv[1:]:
        if argument.startswith("--tdss-ps="):
            DEVICE["tDSS/tDSH (RWDS to DQ skew)"] = int(argument.split("=", 1)[1])
        if argument.startswith("--dcd-ps="):
            DEVICE["CK duty-cycle distortion at the device"] = int(argument.split("=", 1)[1])
    print("Round-trip delay: tCKD %d to %d ps (assumed) plus %d ps of FPGA, board and "
          "pipeline delay, swept 1 ns wider on each side"
          % (DEVICE["tCKD min (CK to DQ valid)"], DEVICE["tCKD max"], FIXED_PS + BOARD_PS))
    dq_loss = DEVICE["tDSS/tDSH (RWDS to DQ skew)"] + \
        FPGA["DQ to RWDS input skew, same bank and code"] + \
        FPGA["IDDRX2F setup plus hold window / 2"] + \
        FPGA["slot spacing error, edge clock duty cycle"]
    drift = FPGA["drift after training, temperature and voltage"]
    print("DQ margin = worst distance to the RWDS eye edge - %d ps" % dq_loss)
    print("Untracked rules lose the %d ps drift as well; the tracking is run through it"
          % drift)
    print()
    print("%-26s %6s %6s %14s %13s %13s" % ("method", "eye ps", "tap ps", "eye edge ps",
                                           "DQ margin ps", "after drift"))
    worst_of = {}
    methods = ("taps only", "two slots, longest run", "two slots, gap rule",
               "gap rule, tracking")
    for method in methods:
        for eye_ps in EYES_PS:
            for tap_ps in (20, 25, 30):
                (worst, at), _ = sweep(tap_ps, eye_ps, method)
                dq = worst - dq_loss
                after = dq if method == "gap rule, tracking" else dq - drift
                worst_of[method] = min(worst_of.get(method, (BEAT_PS, BEAT_PS)),
                                       (dq, after), key=lambda pair: pair[1])
                print("%-26s %6d %6d %14d %13d %13d" % (method, eye_ps, tap_ps, worst,
                                                        dq, after))
    print()
    for method, (value, after) in worst_of.items():
        print("%-26s worst DQ margin %5d ps, %5d ps after drift" % (method, value, after))
    if worst_of["gap rule, tracking"][1] <= 0:
        print("FAIL capture_budget: the tracked capture leaves no DQ margin")
        return 1
    if worst_of["taps only"][0] > 0:
        print("FAIL capture_budget: delay taps alone were expected to fall short")
        return 1
    print("PASS capture_budget")
    return 0


if __name__ == "__main__":
    sys.exit(main())
