import re
import sys


def load(path):
    names = {}
    scope = []
    values = {}
    times = []
    current = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("$scope"):
                scope.append(line.split()[2])
            elif line.startswith("$upscope"):
                scope.pop()
            elif line.startswith("$var"):
                parts = line.split()
                name = ".".join(scope[1:] + [parts[4]])
                names.setdefault(parts[3], []).append(name)
            elif line.startswith("#"):
                if times:
                    values[times[-1]] = dict(current)
                times.append(int(line[1:]))
            elif line and line[0] in "01xz" and not line.startswith("$"):
                current[line[1:]] = line[0]
            elif line.startswith("b"):
                bits, code = line[1:].split()
                current[code] = bits
    if times:
        values[times[-1]] = dict(current)
    return names, times, values


def show(value):
    if value is None:
        return "-"
    if re.fullmatch("[01]+", value):
        return str(int(value, 2))
    return value


def main():
    path = sys.argv[1]
    patterns = sys.argv[2:]
    names, times, values = load(path)
    chosen = []
    for code, aliases in names.items():
        for alias in aliases:
            if any(re.fullmatch(pattern, alias) for pattern in patterns):
                chosen.append((alias, code))
    chosen.sort()
    steps = [time for time in times if time in values and time % 10 == 0]
    width = max(len(alias) for alias, _ in chosen) if chosen else 10
    for alias, code in chosen:
        row = [show(values[time].get(code)) for time in steps]
        print(alias.ljust(width), " ".join(item.rjust(4) for item in row))


if __name__ == "__main__":
    main()
