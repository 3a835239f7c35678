#!/usr/bin/env python3

import sys

# the rate term's linear loop, one step per processed strobe, error E in words
PPM = 200e-6


def response(shift, drive, steps):
    kp = 2.0 ** -shift
    ki = 2.0 ** -(2 * shift + 2)
    rate, disturbance = drive
    error = 0.0
    integral = 0.0
    step_next = 0.0
    out = []
    for n in range(steps):
        measured = error + disturbance(n)
        out.append(measured)
        integral += ki * measured
        step_now = step_next
        step_next = kp * measured + integral
        error += rate - step_now
    return out


def figures(shift):
    steps = 64 * 2 ** (shift + 1)
    impulse = response(shift, (0.0, lambda n: 1.0 if n == 0 else 0.0), steps)
    stepped = response(shift, (0.0, lambda n: 1.0), steps)
    drift = response(shift, (PPM, lambda n: 0.0), steps)
    s_norm = sum(abs(v) for v in impulse)
    t_norm = abs(1.0 - impulse[0]) + sum(abs(v) for v in impulse[1:])
    step_peak = max(abs(v) for v in stepped)
    drift_peak = max(abs(v) for v in drift)
    # tails must have died out, or the sums are not the norms
    if abs(impulse[-1]) > 1e-9 or abs(drift[-1]) > 1e-6:
        raise SystemExit(f"loop_bound: RATE_SHIFT {shift} has not settled in {steps} strobes")
    return s_norm, t_norm, step_peak, drift_peak


def main():
    print("RATE_SHIFT  ||S||1   ||T||1   step peak  drift peak (200 ppm)")
    for shift in range(7, 16):
        s_norm, t_norm, step_peak, drift_peak = figures(shift)
        print(f"{shift:10d}  {s_norm:6.3f}   {t_norm:6.3f}   {step_peak:8.3f}   {drift_peak:8.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
