# ============================================================================
# figures_1v4.py - largest excesses of the release 1.4 bound cases
# ============================================================================
# Runs the bound cases of tests/test_estimator_1v4.py and prints, for each
# case, the largest excess of every word over its relative term and
# allowances, the largest relative error of the settled covariance, and for
# the time-error terms the largest difference per update since the edge.
# With "R", it prints P11 against the reference at the end of a step with an
# edge in every update, for the R values of the interface rule.

import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "tests"))

import test_estimator_1v4 as cases  # noqa: E402
import test_review_1v4 as review  # noqa: E402

VIOLATIONS = cases.violations
SETTLED = cases.settled_covariance_violations


class Record:
    def __init__(self):
        self.excess = dict.fromkeys(cases.BOUND, 0.0)
        self.relative = dict.fromkeys(cases.COVARIANCE_WORDS, 0.0)
        self.per_update = dict.fromkeys(cases.TIME_ERROR_ALLOWANCE, 0.0)

    def violations(self, channel, where, names=None):
        for name in names or cases.BOUND:
            self.excess[name] = max(self.excess[name], cases.excess(channel, name))
            if name in self.per_update and channel.since_edge:
                fixed = cases.values(channel.fixed)[name]
                real = cases.values(channel.real)[name]
                difference = abs(fixed - real) - abs(real) * cases.test_estimator_1v2.RELATIVE
                self.per_update[name] = max(self.per_update[name],
                                            difference / channel.since_edge)
        return VIOLATIONS(channel, where, names)

    def settled(self, channel, where, names=cases.COVARIANCE_WORDS):
        for name in names:
            self.relative[name] = max(self.relative[name], cases.relative_error(channel, name))
        return SETTLED(channel, where, names)


def one_hertz(channels):
    return lambda: cases.test_one_hertz_reference_converges_and_holds_over_1v4(channels)


RUNS = [
    ("holdover run", cases.test_bench_holdover_follows_float_reference_1v4),
    ("long case, estimator", lambda: cases.test_long_case_follows_float_reference_1v4(None)),
    ("long case, averager", lambda: cases.test_long_case_follows_float_reference_1v4(
        cases.gen_cases.OFFSET_FW + 12345678)),
    ("1 Hz, 4 channels", one_hertz(4)),
    ("1 Hz, 8 channels", one_hertz(8)),
    ("1 Hz, 10 channels", one_hertz(10)),
    ("1 Hz, largest Q2", cases.test_one_hertz_reference_at_largest_q2_1v4),
    ("smallest drift", lambda: cases.test_drift_resolved_and_held_1v4("smallest")),
    ("largest drift", lambda: cases.test_drift_resolved_and_held_1v4("largest")),
    ("noisy", lambda: cases.test_smallest_drift_resolved_with_fw_noise(cases.RELEASE_1V4)),
    ("Q = 0", cases.test_bound_holds_without_process_noise_1v4),
] + [("fast, " + setting, lambda setting=setting:
      cases.test_fast_reference_follows_float_reference_1v4(setting))
     for setting in cases.FAST_CASES] + [
    ("between 1 Hz edges, %d channels" % channels,
     lambda channels=channels: review.test_time_error_terms_between_one_hertz_edges(channels))
    for channels in (4, 8, 10)]


def smallest_r():
    for R in (1, 2, 16, 64):
        channel = cases.Channel(cases.RELEASE_1V4, 8, R=R, Q1=0, Q2=0)
        channel.update(cases.UPDATE_BUILDOUT)
        for _ in cases.fast_reference(channel, review.SMALLEST_R_UPDATES, 0.0, 2.0 ** -48):
            pass
        fixed, real = cases.values(channel.fixed)["P11"], channel.real.P11
        print("R = %-3d P11 %.4g against %.4g, %.4g times" % (R, fixed, real, fixed / real))


def main(selected):
    if selected == ["R"]:
        smallest_r()
        return 0
    status = 0
    for name, run in RUNS:
        if selected and not any(word in name for word in selected):
            continue
        record = Record()
        cases.violations, cases.settled_covariance_violations = record.violations, record.settled
        review.violations = record.violations
        try:
            run()
            result = "pass"
        except AssertionError as error:
            result = "FAIL %s" % str(error).splitlines()[0][:80]
            status = 1
        finally:
            cases.violations, cases.settled_covariance_violations = VIOLATIONS, SETTLED
            review.violations = VIOLATIONS
        print("%-45s %s" % (name, result))
        print("    excess   " + "  ".join("%s %.2g" % item for item in record.excess.items()))
        print("    relative " + "  ".join("%s %.3g" % item for item in record.relative.items()))
        print("    per update " + "  ".join("%s %.3g" % item for item in record.per_update.items()))
        sys.stdout.flush()
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
