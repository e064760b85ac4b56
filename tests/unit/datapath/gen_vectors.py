#!/usr/bin/env python3
"""Writes the vector files of the datapath unit benches from the reference model.

Every line holds hexadecimal fields. With --corrupt UNIT one expected value of
that unit is changed, and its bench must then fail. With --odd-gap one channel
of the interpolator enters three cycles after the one before, which the
scheduler never does, and the interpolator's channel_parity assertion must
then stop the bench.
"""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import mangabey_model as model

POSITION_MAX = model.POSITION_MAX


def hex_field(value, bits):
    return format(value & ((1 << bits) - 1), "x")


def pick(rng, extremes, low, high, extreme_share=0.2):
    if rng.random() < extreme_share:
        return rng.choice(extremes)
    return rng.randint(low, high)


def random_magnitude(rng, max_bits):
    bits = rng.randint(0, max_bits)
    return rng.getrandbits(bits) if bits else 0


# divider: instance 0 has the step widths (36, 35), instance 1 the energy widths (16, 20)
def divider_vectors(rng, count):
    lines = []
    for index in range(count):
        kind = index % 4
        if kind == 0:
            divisor = rng.randint(1, 1 << 34)
            if rng.random() < 0.7:
                numerator = rng.randint(0, divisor - 1)
            else:
                numerator = rng.randint(divisor, 1 << 35)
            if rng.random() < 0.05:
                numerator = divisor
            signed = numerator if rng.random() < 0.5 else -numerator
            step, clamped = model.stepdiv(signed, divisor)
            lines.append((0, 6, numerator, 0, divisor, int(clamped), 0 if clamped else abs(step)))
        elif kind == 1:
            sn = pick(rng, [0, 1, 2, (1 << 20) - 1], 0, (1 << 20) - 1)
            if rng.random() < 0.7:
                scx = rng.randint(0, 3 * sn)
            else:
                scx = rng.randint(0, (1 << 22) - 1)
            overflow = sn == 0 or scx * 16384 // sn >= 65536
            quotient = 0 if overflow else scx * 16384 // sn
            if min(65535, quotient if not overflow else 65535) != model.seeddiv(scx, sn):
                raise AssertionError("seed divide disagrees with the model")
            lines.append((0, 8, scx >> 2, (scx & 3) << 14, sn, int(overflow), quotient))
        else:
            sn = pick(rng, [0, 1, (1 << 20) - 1], 0, (1 << 20) - 1)
            smu = pick(rng, [0, 1, 2, 15, 16, 17, (1 << 20) - 1], 0, (1 << 20) - 1)
            if rng.random() < 0.3 and sn:
                smu = max(1, sn // rng.randint(1, 40))
            overflow = smu == 0 or sn * 4096 // smu >= 65536
            quotient = 0 if overflow else sn * 4096 // smu
            value, saturated = model.energy(sn, smu)
            if sn and (value != (65535 if overflow else min(quotient, 65535)) or saturated != (overflow or quotient == 65535)):
                raise AssertionError("energy divide disagrees with the model")
            lines.append((1, 8, sn >> 4, (sn & 15) << 12, smu, int(overflow), quotient))
    return [" ".join([str(unit), str(pairs), hex_field(high, 36), hex_field(low, 16), hex_field(divisor, 35),
                      str(overflow), hex_field(quotient, 16)]) for unit, pairs, high, low, divisor, overflow, quotient in lines]


def random_record(rng):
    style = rng.random()
    if style < 0.3:
        return rng.getrandbits(64)
    if style < 0.45:
        return model.node_record(rng.choice([0, 65535, 1]), rng.choice([-32768, 32767, 0, -1]),
                                 rng.choice([-32768, 32767, 0, -1]), rng.choice([0, 65535, 1]))
    mu = rng.randint(1, 6000)
    rmu = min(65535, (1 << 22) // mu)
    return model.node_record(mu, rng.randint(-3000, 3000), rng.randint(-3000, 3000), rmu)


def interpolator_vectors(rng, steps):
    lines = []
    for _ in range(steps):
        context = rng.randint(0, 7)
        sums = [0] * 6
        channels = []
        for channel in range(16):
            corners = [random_record(rng) for _ in range(4)]
            if rng.random() < 0.1:
                corners = [corners[0]] * 4
            fx = pick(rng, [0, 255, 128], 0, 255)
            fy = pick(rng, [0, 255, 128], 0, 255)
            count = pick(rng, [0, 65535, 1], 0, 65535)
            if rng.random() < 0.5:
                count = rng.randint(0, 3000)
            row_odd = rng.randint(0, 1)
            col_odd = rng.randint(0, 1)
            terms = model.interpolate_channel(*corners, fx, fy, count)
            for index, name in enumerate(("sx", "sy", "ixx", "ixy", "iyy", "m")):
                sums[index] += terms[name]
            # the scheduler issues channels on odd slot cycles only, so gaps are even
            gap = 2 if rng.random() < 0.8 else 2 * rng.randint(2, 3)
            channels.append([gap, context, int(channel == 15), count, fx, fy, row_odd, col_odd, channel >> 3] + corners)
        for fields in channels:
            line = [str(fields[0]), str(fields[1]), str(fields[2]), hex_field(fields[3], 16), hex_field(fields[4], 8),
                    hex_field(fields[5], 8), str(fields[6]), str(fields[7]), str(fields[8])]
            line += [hex_field(word, 64) for word in fields[9:]]
            line += [hex_field(value, 40) for value in sums[:5]] + [hex_field(sums[5], 20)]
            lines.append(" ".join(line))
    return lines


def random_sums(rng):
    style = rng.random()
    if style < 0.3:
        return {name: (1 if rng.random() < 0.5 else -1) * random_magnitude(rng, 39)
                for name in ("SX", "SY", "IXX", "IXY", "IYY")}
    scale = rng.randint(0, 22)
    information = rng.randint(1 << 14, 1 << 17) << scale
    sums = {
        "IXX": information + rng.randint(-information // 4, information // 4),
        "IYY": information + rng.randint(-information // 4, information // 4),
        "IXY": rng.randint(-information // 2, information // 2),
    }
    reach = rng.choice([1 << 8, 1 << 12, 1 << 14, 1 << 16, 1 << 17])
    sums["SX"] = (rng.randint(-reach, reach) << scale) + rng.randint(0, (1 << scale) - 1 if scale else 0)
    sums["SY"] = (rng.randint(-reach, reach) << scale) + rng.randint(0, (1 << scale) - 1 if scale else 0)
    if style > 0.85:
        sums["IXY"] = rng.choice([1, -1]) * (abs(sums["IXX"]) + rng.randint(0, 1000))
    if style > 0.95:
        sums["IXX"] = -sums["IXX"]
    limit = (1 << 39) - 1
    return {name: max(-limit - 1, min(limit, value)) for name, value in sums.items()}


def interpolated_sums(rng):
    sums = {"SX": 0, "SY": 0, "IXX": 0, "IXY": 0, "IYY": 0, "SMU": 0}
    fx = rng.randint(0, 255)
    fy = rng.randint(0, 255)
    for _ in range(16):
        terms = model.interpolate_channel(*[random_record(rng) for _ in range(4)], fx, fy, rng.randint(0, 4000))
        for name in ("SX", "SY", "IXX", "IXY", "IYY"):
            sums[name] += terms[name.lower()]
        sums["SMU"] += terms["m"]
    return sums


def solver_vectors(rng, slots):
    lines = []
    for _ in range(slots):
        sums = interpolated_sums(rng) if rng.random() < 0.3 else random_sums(rng)
        smu = sums.get("SMU", pick(rng, [0, 1, 16, (1 << 20) - 1], 0, (1 << 20) - 1))
        x = pick(rng, [0, POSITION_MAX, 100, POSITION_MAX - 100], 0, POSITION_MAX)
        y = pick(rng, [0, POSITION_MAX, 100, POSITION_MAX - 100], 0, POSITION_MAX)
        zero = rng.random() < 0.1
        sn = 0 if zero else pick(rng, [1, (1 << 20) - 1], 1, (1 << 20) - 1)
        if not zero and rng.random() < 0.3:
            sn = min((1 << 20) - 1, smu * rng.randint(1, 20) + rng.randint(0, 100))
        last = rng.random() < 0.4
        context = rng.randint(0, 7)

        x_new, y_new, singular, step_clamp, edge, _, _, _ = model.newton_update(sums, x, y)
        if zero:
            x_new, y_new, singular, step_clamp, edge = x, y, False, False, False
        energy_value, energy_sat = model.energy(sn, smu) if last else (0, False)

        seed_offset = rng.randint(0, 40) if rng.random() < 0.7 else 63
        if rng.random() < 0.5:
            counts = [pick(rng, [0, 65535], 0, 65535, 0.1) if rng.random() < 0.5 else rng.randint(0, 500) for _ in range(16)]
            if rng.random() < 0.1:
                counts = [0] * 16
            seed_x, seed_y, seed_edge, seed_sn, scx, scy = model.seed(counts)
        else:
            seed_sn = pick(rng, [0, 1, (1 << 20) - 1], 0, (1 << 20) - 1)
            scx = rng.randint(0, (1 << 22) - 1)
            scy = rng.randint(0, min((1 << 22) - 1, 3 * seed_sn))
            seed_x, x_clamped = model.clamp(model.SEED_OFFSET + model.seeddiv(scx, seed_sn), 0, POSITION_MAX)
            seed_y, y_clamped = model.clamp(model.SEED_OFFSET + model.seeddiv(scy, seed_sn), 0, POSITION_MAX)
            seed_edge = x_clamped or y_clamped
        seed_context = rng.randint(0, 7)

        fields = [hex_field(sums[name], 40) for name in ("SX", "SY", "IXX", "IXY", "IYY")]
        fields += [hex_field(smu, 20), hex_field(x, 16), hex_field(y, 16), str(int(last)), str(int(zero)),
                   hex_field(sn, 20), str(context)]
        fields += [hex_field(x_new, 16), hex_field(y_new, 16), str(int(singular)), str(int(step_clamp)),
                   str(int(edge)), hex_field(energy_value, 16), str(int(energy_sat))]
        fields += [str(seed_offset), str(seed_context), hex_field(scx, 22), hex_field(scy, 22), hex_field(seed_sn, 20),
                   hex_field(seed_x, 16), hex_field(seed_y, 16), str(int(seed_edge))]
        lines.append(" ".join(fields))
    return lines


def corrupt(lines, rng, position, checked):
    index = rng.choice([number for number, line in enumerate(lines) if checked(line.split())])
    fields = lines[index].split()
    field = position if position >= 0 else len(fields) + position
    fields[field] = format(int(fields[field], 16) ^ 1, "x")
    lines[index] = " ".join(fields)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", choices=["divider", "interpolator", "newton_solver"])
    parser.add_argument("--odd-gap", action="store_true")
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    units = {
        "divider": (divider_vectors(rng, 8000), -1, lambda fields: fields[5] == "0"),
        "interpolator": (interpolator_vectors(rng, 400), -3, lambda fields: fields[2] == "1"),
        "newton_solver": (solver_vectors(rng, 4000), -15, lambda fields: True),
    }
    arguments.out.mkdir(parents=True, exist_ok=True)
    for name, (lines, position, checked) in units.items():
        if name == arguments.corrupt:
            corrupt(lines, rng, position, checked)
        if name == "interpolator" and arguments.odd_gap:
            fields = lines[len(lines) // 2].split()
            fields[0] = "3"
            lines[len(lines) // 2] = " ".join(fields)
        (arguments.out / f"{name}.vec").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
