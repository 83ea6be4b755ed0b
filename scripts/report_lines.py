"""Lines of a check, printed and kept for its report file."""


def run(measure, arguments, report):
    lines = []

    def say(line):
        print(line)
        lines.append(line)

    status = measure(arguments, say)
    if report:
        with open(report, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    return status
