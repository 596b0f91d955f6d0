# Nets of the released netlist that the change gives a new function. Each
# entry is the old function and the new one, in terms of register outputs
# and nets that both netlists share. The ECO gives every old net with the
# old function the new one, as long as no register, macro or port then
# differs that did not before.


def points(q, net, width):
    mask = (1 << width) - 1

    def bits(name, low, high):
        return [q(f"{name}[{index}]") for index in range(low, high + 1)]

    def nets(name, low, high):
        return [net(f"{name}[{index}]") for index in range(low, high + 1)]

    def subtract(a, b):
        result = []
        borrow = 0
        for x, y in zip(a, b):
            result.append(x ^ y ^ borrow)
            borrow = ((~x & mask) & (y | borrow)) | (y & borrow)
        return result

    def at_or_before(epoch, reference):
        distance = subtract(epoch, reference)
        zero = 0
        for bit in distance:
            zero |= bit
        return (~zero & mask) | distance[7]

    def select(table, index):
        result = 0
        for entry, value in enumerate(table):
            match = mask
            for position, bit in enumerate(index):
                match &= bit if (entry >> position) & 1 else (~bit & mask)
            result |= value & match
        return result

    def mux(condition, yes, no):
        return [(condition & a) | (~condition & mask & b) for a, b in zip(yes, no)]

    found = []

    # ingress: the head packet's flags
    head_epoch = bits("u_ingress/head", 5, 12)
    committed_epoch = nets("committed_epoch", 0, 7)
    in_set = select(bits("u_ingress/dropped_set", 0, 255), head_epoch)
    found.append(("ingress in_set", in_set, q("u_ingress/in_set")))
    live = at_or_before(head_epoch, committed_epoch)
    found.append(("ingress committed", live, live | q("u_ingress/head[20]")))

    # replay log: the intake write's flags and the open-epoch table
    beat_epoch = bits("u_replay_log/intake_data", 297, 304)
    phase = bits("u_replay_log/rollback_phase", 0, 1)
    idle = ~(phase[0] | phase[1]) & mask
    limit_epoch = mux(idle, committed_epoch, bits("u_replay_log/rollback_limit", 0, 7))
    limit_known = net("epoch_known") | (~idle & mask)
    beat_in_set = select(bits("u_replay_log/dropped_set", 0, 255), beat_epoch)
    found.append(("log beat_in_set", beat_in_set, beat_in_set | q("u_replay_log/intake_dropped")))
    behind = at_or_before(beat_epoch, limit_epoch)
    found.append(("log beat_behind", behind, q("u_replay_log/intake_behind") | (limit_known & behind)))

    count = bits("u_replay_log/table_count", 0, 2)
    not_empty = count[0] | count[1] | count[2]
    table = [bits(f"u_replay_log/table_epoch[{entry}]", 0, 7) for entry in range(4)]
    closed_now = [q(f"u_replay_log/table_closed[{entry}]") | (limit_known & at_or_before(table[entry], limit_epoch))
                  for entry in range(4)]
    trim_old = not_empty & limit_known & at_or_before(table[0], limit_epoch)
    found.append(("log trim_candidate", trim_old, not_empty & closed_now[0]))
    newest_index = subtract(count[0:2], [mask, 0])
    newest_epoch = [select([table[entry][bit] for entry in range(4)], newest_index) for bit in range(8)]
    joins_old = not_empty & at_or_before(beat_epoch, newest_epoch)
    newest_closed = select(closed_now, newest_index)
    found.append(("log beat_joins", joins_old, joins_old & (~newest_closed & mask)))
    return found
