import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from vpkt_model import servo as steering  # noqa: E402


def main(path):
    rows = [line.split() for line in Path(path).read_text().splitlines() if line.strip()]
    if not any(r[0] == "servo" for r in rows):
        print(f"FAIL servo replay: no update in {path}")
        return 1
    mismatches = 0
    updates = records = 0
    try:
        for row, kind, t, fields, record, before, after in steering.follow(rows):
            design = steering.logged_record(kind, fields)
            states = kind != "servo" or (fields["state"], fields["state_after"]) == (before.state, after.state)
            updates += kind == "servo"
            records += record is not None
            if design != record or not states:
                mismatches += 1
                if mismatches <= 5:
                    print(f"ERROR {' '.join(row[:3])}: design {design}, model {record}, states "
                          f"{fields.get('state')}-{fields.get('state_after')} against {before.state}-{after.state}")
    except ValueError as error:
        print(f"FAIL servo replay: {error}")
        return 1
    if mismatches:
        print(f"FAIL servo replay: {mismatches} of {len(rows)} records differ from the model")
        return 1
    print(f"PASS servo replay: {updates} updates and {records} records as the model")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
