import argparse

import numpy as np

from model import channel, code, decoder

STEP = 0.25
FRAMES = 100
SEED = 2024


def frame_errors(encoder, ebn0_db, frames, seed, scale, max_iter=8):
    generator = np.random.default_rng([seed, int(round(ebn0_db * 100))])
    rate = encoder.dimension / code.BITS
    errors = 0
    for _ in range(frames):
        sent = encoder.random_codeword(generator)
        llr = channel.transmit(sent, ebn0_db, rate, generator, scale)
        bits, _, _ = decoder.decode(llr, max_iter, False)
        errors += int((bits != sent).any())
    return errors


def find_threshold(encoder, low, high, frames=FRAMES, seed=SEED, scale=channel.SCALE, report=print):
    """Lowest point of the scan from which every point up to high decodes all frames."""
    points = np.round(np.arange(high, low - STEP / 2, -STEP), 2)
    threshold = None
    for ebn0_db in points:
        errors = frame_errors(encoder, float(ebn0_db), frames, seed, scale)
        report(f"Eb/N0 {ebn0_db:5.2f} dB: {errors} of {frames} frames wrong")
        if errors:
            return threshold, float(ebn0_db)
        threshold = float(ebn0_db)
    return threshold, None


def main():
    parser = argparse.ArgumentParser(prog="python3 -m model.threshold")
    parser.add_argument("--low", type=float, default=4.0)
    parser.add_argument("--high", type=float, default=7.0)
    parser.add_argument("--frames", type=int, default=FRAMES)
    parser.add_argument("--scale", type=float, default=channel.SCALE)
    options = parser.parse_args()
    encoder = code.Encoder(decoder.default_construction())
    print(f"rate {encoder.dimension}/{code.BITS}, LLR scale {options.scale}, {options.frames} frames per point")
    threshold, failing = find_threshold(encoder, options.low, options.high, options.frames, scale=options.scale)
    if threshold is None:
        raise SystemExit("no point of the scan decodes every frame")
    print(f"threshold {threshold:.2f} dB (first failing point {failing} dB)")


if __name__ == "__main__":
    main()
