def spc_check(messages, offset=1):
    magnitudes = [abs(x) for x in messages]
    signs = [1 if x < 0 else 0 for x in messages]
    least = min(magnitudes)
    index = magnitudes.index(least)
    following = min(magnitudes[:index] + magnitudes[index + 1:])
    parity = 0
    for sign in signs:
        parity ^= sign
    output = []
    for j, sign in enumerate(signs):
        magnitude = following if j == index else least
        value = max(0, magnitude - offset)
        output.append(-value if parity ^ sign else value)
    return output
