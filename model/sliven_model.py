#!/usr/bin/env python3
# Sliven-WTS reference model

import argparse
import math
import sys
import time

import numpy as np

LINE_PIXELS = 1280
BAND_BLOCKS = 321
PIXEL_MAX = 4095
PARAMS_LINES = 3 + 64 + 64


# Constant tables

def round_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def dct_norm(k):
    return math.sqrt(1 / 8) if k == 0 else 0.5


def dct_table(parity):
    table = []
    for m in range(4):
        k = 2 * m + parity
        row = [round_away(dct_norm(k) * math.cos((2 * n + 1) * k * math.pi / 16) * 2**14) for n in range(4)]
        table.append(row)
    return np.array(table, dtype=np.int64)


def window_table():
    taper = [math.sin(math.pi * (i + 0.5) / 8) for i in range(8)]
    return np.array([[round_away(taper[y] * taper[x] * 2**13) for x in range(8)] for y in range(8)], dtype=np.int64)


DCT_EVEN = dct_table(0)
DCT_ODD = dct_table(1)
WINDOW = window_table()


# Rounding and saturation

def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat16(value):
    return np.minimum(np.maximum(value, -32768), 32767)


# Transforms along the last axis

def forward_pass(values):
    mirrored = values[..., 7:3:-1]
    even = values[..., :4] + mirrored
    odd = values[..., :4] - mirrored
    result = np.empty_like(values)
    result[..., 0::2] = sat16(rnd(sat16(rnd(even[..., None, :] * DCT_EVEN, 14)).sum(axis=-1), 2))
    result[..., 1::2] = sat16(rnd(sat16(rnd(odd[..., None, :] * DCT_ODD, 14)).sum(axis=-1), 2))
    return result


def inverse_pass(values, shift):
    even = sat16(rnd(values[..., 0::2, None] * DCT_EVEN, shift)).sum(axis=-2)
    odd = sat16(rnd(values[..., 1::2, None] * DCT_ODD, shift)).sum(axis=-2)
    return np.concatenate([sat16(even + odd), sat16(even - odd)[..., ::-1]], axis=-1)


# Block stages, arrays of shape (blocks, 8, 8)

def analysis_window(pixels):
    return sat16(rnd(pixels * WINDOW, 10))


def forward_transform(windowed):
    rows = forward_pass(windowed)
    return forward_pass(rows.swapaxes(-1, -2)).swapaxes(-1, -2)


def gain_lanes(coefficients, params):
    flat = coefficients.reshape(-1, 64)
    weights = np.array(params["weights"], dtype=flat.dtype)
    boosts = np.array(params["boosts"], dtype=flat.dtype)

    # Use each coefficient as its own predecessor in block 0
    previous = np.concatenate([flat[:1], flat[:-1]])
    energy = (flat * flat + previous * previous) >> 1

    dc = np.maximum(flat[:, 0], 0)
    noise_level = params["noise_a"] * dc + 256 * params["noise_b"]
    noise = (weights[None, :] * noise_level[:, None]) >> 16

    # Divide only where E > N, and keep the divisor nonzero elsewhere
    gain = np.where(energy > noise, (2048 * (energy - noise)) // np.maximum(energy, 1), 0)
    scale = gain * boosts[None, :]
    return sat16(rnd(flat * scale, 16)).reshape(coefficients.shape)


def inverse_transform(scaled):
    columns = inverse_pass(scaled.swapaxes(-1, -2), 12).swapaxes(-1, -2)
    return inverse_pass(columns, 13)


def synthesis_window(spatial):
    return sat16(rnd(spatial * WINDOW, 13))


# Frame geometry

def mirror(position, size):
    position = np.where(position < 0, -1 - position, position)
    return np.where(position >= size, 2 * size - 1 - position, position)


def band_blocks(frame, band):
    rows = mirror(np.arange(4 * band - 4, 4 * band + 4), frame.shape[0])
    columns = mirror(np.arange(-4, LINE_PIXELS + 4), LINE_PIXELS)
    block_columns = 4 * np.arange(BAND_BLOCKS)[:, None] + np.arange(8)[None, :]
    return frame[rows][:, columns][:, block_columns].transpose(1, 0, 2)


def band_rows(pixels, params):
    windowed = analysis_window(pixels)
    coefficients = forward_transform(windowed)
    scaled = gain_lanes(coefficients, params)
    synthesized = synthesis_window(inverse_transform(scaled))

    # Add the right half of block b-1 to the left half of block b
    overlap = sat16(synthesized[1:, :, :4] + synthesized[:-1, :, 4:])
    return overlap.transpose(1, 0, 2).reshape(8, LINE_PIXELS)


def filter_frame(frame, params, integer_type=np.int64):
    frame = np.asarray(frame)
    check_frame(frame)
    check_params(params)
    lines = 4 * (frame.shape[0] // 4)
    frame = frame[:lines].astype(np.int64)
    if params["bypass"] or lines == 0:
        return frame.copy()

    output = np.zeros((lines, LINE_PIXELS), dtype=np.int64)
    frame = frame.astype(integer_type)
    partial = None

    for band in range(lines // 4 + 1):
        result = band_rows(band_blocks(frame, band), params)

        # Finish quad band-1 from the upper half and the stored partial sums
        if band > 0:
            finished = rnd(result[:4] + partial, 2)
            output[4 * band - 4:4 * band] = np.minimum(np.maximum(finished, 0), PIXEL_MAX)

        partial = result[4:]

    return output


# Input checks

def check_frame(frame):
    if frame.ndim != 2 or frame.shape[1] != LINE_PIXELS:
        raise ValueError(f"frame must be H x {LINE_PIXELS}, got {frame.shape}")
    if frame.size and (frame.min() < 0 or frame.max() > PIXEL_MAX):
        raise ValueError("frame holds values outside 12 bits")


def check_params(params):
    for name in ("noise_a", "noise_b"):
        if not 0 <= params[name] <= 0xFFFF:
            raise ValueError(f"{name} is outside 16 bits")
    for name in ("weights", "boosts"):
        table = params[name]
        if len(table) != 64 or min(table) < 0 or max(table) > 0xFF:
            raise ValueError(f"{name} must hold 64 values of 8 bits")


def reset_params():
    return {"noise_a": 0, "noise_b": 0, "bypass": 0, "weights": [0x10] * 64, "boosts": [0x20] * 64}


# Hex files for $readmemh

def read_hex(path):
    values = []
    with open(path) as file:
        for line in file:
            text = line.strip()
            if text and not text.startswith("//"):
                values.append(int(text, 16))
    return values


def write_hex(path, values, digits, comments=()):
    with open(path, "w") as file:
        for comment in comments:
            file.write(f"// {comment}\n")
        for value in values:
            file.write(f"{int(value):0{digits}x}\n")


def read_frame(path, lines=None):
    values = read_hex(path)
    if lines is None:
        lines = len(values) // LINE_PIXELS
    if len(values) != lines * LINE_PIXELS:
        raise ValueError(f"{path} holds {len(values)} pixels, expected {lines} lines of {LINE_PIXELS}")
    return np.array(values, dtype=np.int64).reshape(lines, LINE_PIXELS)


def write_frame(path, frame, comments=()):
    write_hex(path, np.asarray(frame).ravel(), 3, comments)


def read_params(path):
    values = read_hex(path)
    if len(values) != PARAMS_LINES:
        raise ValueError(f"{path} holds {len(values)} values, expected {PARAMS_LINES}")
    return {
        "noise_a": values[0],
        "noise_b": values[1],
        "bypass": values[2] & 1,
        "weights": values[3:67],
        "boosts": values[67:131],
    }


def write_params(path, params, comments=()):
    check_params(params)
    with open(path, "w") as file:
        for comment in comments:
            file.write(f"// {comment}\n")
        file.write(f"{params['noise_a']:04x}\n")
        file.write(f"{params['noise_b']:04x}\n")
        file.write(f"{params['bypass'] & 1:02x}\n")
        for value in list(params["weights"]) + list(params["boosts"]):
            file.write(f"{value:02x}\n")


# Command line

def main():
    parser = argparse.ArgumentParser(description="Filter a frame as Sliven-WTS does.")
    parser.add_argument("--frame", required=True, help="input frame, 3 hex digits a line in raster order")
    parser.add_argument("--params", help="register values, 131 hex lines (reset values if omitted)")
    parser.add_argument("--lines", type=int, help="lines in the frame (taken from the file if omitted)")
    parser.add_argument("--out", required=True, help="expected output frame")
    arguments = parser.parse_args()

    try:
        frame = read_frame(arguments.frame, arguments.lines)
        params = read_params(arguments.params) if arguments.params else reset_params()
    except (OSError, ValueError) as error:
        print(f"sliven_model: {error}", file=sys.stderr)
        return 1
    print(f"sliven_model: read {frame.shape[0]} lines from {arguments.frame}")

    start = time.perf_counter()
    output = filter_frame(frame, params)
    elapsed = time.perf_counter() - start
    print(f"sliven_model: filtered in {elapsed:.3f} s, bypass {params['bypass']}")

    write_frame(arguments.out, output, [f"sliven_wts expected output, {output.shape[0]} lines of {LINE_PIXELS}"])
    print(f"sliven_model: wrote {output.shape[0]} lines to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
