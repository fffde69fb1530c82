import collections
import sys


def read_statements(path, section):
    statements = []
    expected = None
    inside = False
    text = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if not inside and words[0] == section:
                inside = True
                expected = int(words[1])
            elif inside and words[:2] == ["END", section]:
                break
            elif inside:
                text.extend(words)
    if expected is None:
        sys.exit(f"FAIL: {path} has no {section} section")
    statement = []
    for word in text:
        statement.append(word)
        if word == ";":
            statements.append(statement[:-1])
            statement = []
    if statement or len(statements) != expected:
        sys.exit(f"FAIL: {path}: {section} not read ({len(statements)} of {expected})")
    return statements


# each special net as a count of its wire pieces, one piece from each ROUTED or NEW
def special_wiring(path):
    nets = {}
    for words in read_statements(path, "SPECIALNETS"):
        name = words[1]
        pieces = collections.Counter()
        piece = None
        for word in words[2:]:
            if word in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW"):
                if piece:
                    pieces[" ".join(piece)] += 1
                piece = [word if word != "NEW" else "ROUTED"]
            elif word == "+" and piece and piece[-1] in ("ROUTED", "FIXED", "COVER"):
                continue
            elif piece is not None:
                piece.append(word)
        if piece:
            pieces[" ".join(piece)] += 1
        nets[name] = pieces
    return nets


def via_definitions(path):
    return {words[1]: " ".join(words[2:]) for words in read_statements(path, "VIAS")}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: frozen_grid.py START.def FINAL.def")
    start_path, final_path = sys.argv[1:]
    start = special_wiring(start_path)
    final = special_wiring(final_path)
    if not start or not any(start.values()):
        sys.exit(f"FAIL: {start_path} has no special wiring")

    differences = []
    for net in sorted(set(start) | set(final)):
        if net not in final or net not in start:
            differences.append(f"{net}: only in {start_path if net in start else final_path}")
            continue
        for piece, count in sorted((start[net] - final[net]).items()):
            differences.append(f"{net}: gone {piece}" + (f" ({count} times)" if count > 1 else ""))
        for piece, count in sorted((final[net] - start[net]).items()):
            differences.append(f"{net}: new {piece}" + (f" ({count} times)" if count > 1 else ""))

    used = {word for pieces in start.values() for piece in pieces for word in piece.split()}
    start_vias = via_definitions(start_path)
    final_vias = via_definitions(final_path)
    for via in sorted(used & set(start_vias)):
        if final_vias.get(via) != start_vias[via]:
            differences.append(f"via {via}: definition changed or missing")

    for net in sorted(start):
        print(f"{net}: {sum(start[net].values())} pieces in the start, {sum(final.get(net, {}).values())} in the final layout")
    for line in differences[:20]:
        print(line)
    if differences:
        sys.exit(f"FAIL: {len(differences)} differences in the supply nets' special wiring")
    print("PASS")


if __name__ == "__main__":
    main()
