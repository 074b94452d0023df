import re
import sys

# copies a DEF with 4% of its instances given another drive of their own function and Vt, spread
# evenly over the cells that have one, as a bad ECO that scripts/eco_touched must refuse
source, target = sys.argv[1:3]
cell = re.compile(r"^(\s*-\s+\S+\s+)((.+?)x(p?\d+(?:p\d+)?f?)(_ASAP7_75t_(?:L|R|SL)))(\s.*)$", re.S)

with open(source) as def_file:
    lines = def_file.readlines()

start = next(index for index, line in enumerate(lines) if line.startswith("COMPONENTS"))
end = next(index for index, line in enumerate(lines) if line.startswith("END COMPONENTS"))
instances = sum(1 for line in lines[start + 1:end] if re.match(r"\s*-\s+\S+\s+(?!FILLER|DECAP)", line))

drives = {}
for line in lines[start + 1:end]:
    match = cell.match(line)
    if match:
        drives.setdefault((match[3], match[5]), set()).add(match[4])
candidates = [index for index in range(start + 1, end)
              if (match := cell.match(lines[index])) and len(drives[(match[3], match[5])]) > 1]

wanted = -(-4 * instances // 100)
if len(candidates) < wanted:
    sys.exit(f"resize_four_percent: only {len(candidates)} cells have another drive")
for number in range(wanted):
    index = candidates[number * len(candidates) // wanted]
    match = cell.match(lines[index])
    other = sorted(drives[(match[3], match[5])] - {match[4]})[0]
    lines[index] = f"{match[1]}{match[3]}x{other}{match[5]}{match[6]}"

with open(target, "w") as def_file:
    def_file.writelines(lines)
print(f"resize_four_percent: {wanted} of {instances} instances resized")
