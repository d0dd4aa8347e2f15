from model import channel, code, decoder, threshold


def test_correction_threshold():
    encoder = code.Encoder(decoder.default_construction())
    assert threshold.frame_errors(encoder, channel.THRESHOLD_DB, threshold.FRAMES, threshold.SEED, channel.SCALE) == 0
    assert threshold.frame_errors(encoder, channel.THRESHOLD_DB - threshold.STEP, threshold.FRAMES,
                                  threshold.SEED, channel.SCALE) > 0


def test_quantizer():
    assert channel.quantize([1.0, -1.0, 0.06, -0.0625, 0.0]).tolist() == [7, -8, 0, 0, 0]
    assert channel.quantize([0.25, -0.3, 0.0625]).tolist() == [2, -2, 1]
