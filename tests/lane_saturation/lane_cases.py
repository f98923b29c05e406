#!/usr/bin/env python3
# ======================================================================
# lane_cases.py
# Lane accumulator cases from the reference model
# ======================================================================

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import fdn_model as fm

# Formats of the specification, section 2
SAMPLE_LOW = -(1 << 31)
SAMPLE_HIGH = (1 << 31) - 1
COEF_LOW = -(1 << 31)
COEF_HIGH = (1 << 31) - 1
ACC_LOW = -(1 << 47)
ACC_HIGH = (1 << 47) - 1
RESULT_LOW = -(1 << 31)
RESULT_HIGH = (1 << 31) - 1


def hand_cases():
    cases = []

    # Over the positive limit
    cases.append(("high_twice", "high", [
        (COEF_LOW, SAMPLE_LOW), (COEF_LOW, SAMPLE_LOW)]))
    cases.append(("high_hold", "high", [
        (COEF_LOW, SAMPLE_LOW), (COEF_LOW, SAMPLE_LOW), (COEF_LOW, SAMPLE_LOW),
        (COEF_HIGH, SAMPLE_LOW), (1 << 29, 1 << 30)]))
    cases.append(("high_by_one", "high", [
        (COEF_LOW, SAMPLE_LOW), (COEF_LOW, -SAMPLE_HIGH), (1 << 16, (1 << 15) - 1),
        (1 << 16, 1)]))

    # Over the negative limit
    cases.append(("low_three", "low", [
        (COEF_LOW, SAMPLE_HIGH), (COEF_LOW, SAMPLE_HIGH), (COEF_LOW, SAMPLE_HIGH)]))
    cases.append(("low_hold", "low", [
        (COEF_LOW, SAMPLE_HIGH), (COEF_HIGH, SAMPLE_LOW), (COEF_LOW, SAMPLE_HIGH),
        (COEF_LOW, SAMPLE_HIGH), (COEF_LOW, SAMPLE_LOW), (-(1 << 29), 1 << 30)]))
    cases.append(("low_by_one", "low", [
        (COEF_LOW, SAMPLE_HIGH), (COEF_LOW, SAMPLE_HIGH), (-(1 << 16), 1 << 16),
        (-1, 1)]))

    # Up to either limit and no further
    cases.append(("high_exact", "within", [
        (COEF_LOW, SAMPLE_LOW), (COEF_LOW, -SAMPLE_HIGH), (1 << 16, (1 << 15) - 1)]))
    cases.append(("low_exact", "within", [
        (COEF_LOW, SAMPLE_HIGH), (COEF_LOW, SAMPLE_HIGH), (-(1 << 16), 1 << 16)]))

    # Carries and borrows across the two accumulator halves
    cases.append(("carry_24", "within", [
        (1 << 16, (1 << 24) - 1), (1 << 16, 1), (-(1 << 16), 1), (1 << 16, 1 << 24),
        (-(1 << 17), 1 << 24)]))
    cases.append(("borrow_zero", "within", [
        (1 << 16, 1), (-(1 << 16), 2), (1 << 16, 1), (COEF_HIGH, SAMPLE_HIGH),
        (COEF_HIGH, SAMPLE_LOW)]))

    # Five terms, as a biquad of the specification, section 3.4
    cases.append(("biquad", "within", [
        (1 << 28, 1 << 30), (-(1 << 27), -(1 << 29)), (3 << 27, 1 << 29),
        (-(1 << 27), 3 << 28), (1 << 29, -(1 << 30))]))
    return cases


def random_cases(rng, label, count, kind_wanted, bits=32):
    cases = []
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    while len(cases) < count:
        terms = [(rng.randint(low, high), rng.randint(low, high)) for _ in range(rng.randint(2, 8))]
        if kind_of(terms) == kind_wanted:
            cases.append(("%s_%d" % (label, len(cases)), kind_wanted, terms))
    return cases


# Kind of a sum, from the limits that its raw partial sums pass
def kind_of(terms):
    total = 0
    kinds = set()
    for coefficient, sample in terms:
        raw = total + fm.mul(coefficient, sample)
        total = fm.sat(raw, 48)
        if raw > ACC_HIGH:
            kinds.add("high")
        elif raw < ACC_LOW:
            kinds.add("low")
    if len(kinds) > 1:
        return "both"
    return kinds.pop() if kinds else "within"


def expected(terms):
    products = [fm.mul(coefficient, sample) for coefficient, sample in terms]
    sums = [fm.acc(products[:j + 1]) for j in range(len(products))]
    return products, sums, fm.r32(sums[-1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    rng = random.Random(48)
    cases = hand_cases()
    cases += random_cases(rng, "random_high", 4, "high")
    cases += random_cases(rng, "random_low", 4, "low")
    cases += random_cases(rng, "random_within", 4, "within")

    # Operands of 1/4 full scale keep most results inside a sample
    cases += random_cases(rng, "random_small", 4, "within", bits=30)

    # Sanity of the cases against the formats
    errors = []
    reached = set()
    for name, kind, terms in cases:
        if kind_of(terms) != kind:
            errors.append("%s is %s in the model, not %s" % (name, kind_of(terms), kind))
        if len(terms) < 2:
            errors.append("%s has fewer than two terms" % name)
        for coefficient, sample in terms:
            if not (COEF_LOW <= coefficient <= COEF_HIGH and SAMPLE_LOW <= sample <= SAMPLE_HIGH):
                errors.append("%s has an operand outside its format" % name)
        products, sums, result = expected(terms)
        if not all(ACC_LOW <= value <= ACC_HIGH for value in products + sums):
            errors.append("%s leaves the accumulator format" % name)
        if not RESULT_LOW <= result <= RESULT_HIGH:
            errors.append("%s rounds outside a sample" % name)
        reached.update(value for value in sums if value in (ACC_LOW, ACC_HIGH))
        if kind == "high" and ACC_HIGH not in sums:
            errors.append("%s never holds the positive limit" % name)
        if kind == "low" and ACC_LOW not in sums:
            errors.append("%s never holds the negative limit" % name)
    if reached != {ACC_LOW, ACC_HIGH}:
        errors.append("the cases do not reach both limits")
    if errors:
        for error in errors:
            print("lane_cases: %s" % error)
        sys.exit(1)

    # Case file
    checks = 0
    with open(arguments.out, "w") as out:
        for name, kind, terms in cases:
            products, sums, result = expected(terms)
            out.write("case %s %s %d %08x\n" % (name, kind, len(terms), result & fm.MASK32))
            for (coefficient, sample), product, total in zip(terms, products, sums):
                out.write("term %08x %08x %012x %012x\n" % (
                    coefficient & fm.MASK32, sample & fm.MASK32,
                    product & ((1 << 48) - 1), total & ((1 << 48) - 1)))
            checks += 2 * len(terms) + 2
    kinds = [kind for _, kind, _ in cases]
    print("cases %d (high %d, low %d, within %d)" % (
        len(cases), kinds.count("high"), kinds.count("low"), kinds.count("within")))
    print("checks %d" % checks)


if __name__ == "__main__":
    main()
