#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <fstream>
#include <list>
#include <memory>
#include <map>
#include <sstream>
#include <string>
#include <vector>

#include "Vidft_engine.h"
#include "verilated.h"

namespace {

enum class Kind { Open, Sample, Close, Drain, Phase, Origin, At, SymbolEnd };

struct Command {
    Kind kind;
    int stream = 0;
    int64_t value = 0;
    int keep = 0;
    int tag = 0;
    uint32_t data = 0;
    std::string text;
};

struct User {
    int tag = 0;
    int size = 0;
    int symbol = -1;
    std::vector<int32_t> i, q;
    int mismatches = 0;
    uint64_t closed_at = 0;
    uint64_t first_result = 0;
    int beat = 0;
    bool started = false;
};

const uint64_t kIdleLimit = 200000;

int errors = 0;

void fail(const std::string &message) {
    std::fprintf(stderr, "idft-tb: %s\n", message.c_str());
    if (++errors >= 20) {
        std::fprintf(stderr, "idft-tb: FAIL, too many errors\n");
        std::exit(1);
    }
}

std::vector<Command> read_stimulus(const std::string &path) {
    std::ifstream file(path);
    if (!file) {
        std::fprintf(stderr, "idft-tb: FAIL, cannot open %s\n", path.c_str());
        std::exit(1);
    }
    std::vector<Command> commands;
    std::string line;
    while (std::getline(file, line)) {
        std::istringstream in(line);
        std::string word;
        in >> word;
        Command c;
        if (word == "open") {
            c.kind = Kind::Open;
            in >> c.stream >> c.value;
        } else if (word == "sample") {
            c.kind = Kind::Sample;
            std::string hex;
            in >> c.stream >> hex;
            c.data = static_cast<uint32_t>(std::stoul(hex, nullptr, 16));
        } else if (word == "close") {
            c.kind = Kind::Close;
            in >> c.stream >> c.keep >> c.tag;
        } else if (word == "drain") {
            c.kind = Kind::Drain;
        } else if (word == "phase") {
            c.kind = Kind::Phase;
            in >> c.text;
        } else if (word == "origin") {
            c.kind = Kind::Origin;
        } else if (word == "at") {
            c.kind = Kind::At;
            in >> c.value;
        } else if (word == "symbol_end") {
            c.kind = Kind::SymbolEnd;
            in >> c.value;
        } else {
            std::fprintf(stderr, "idft-tb: FAIL, unparsed stimulus line: %s\n", line.c_str());
            std::exit(1);
        }
        commands.push_back(c);
    }
    return commands;
}

std::deque<User> read_expected(const std::string &path) {
    std::ifstream file(path);
    if (!file) {
        std::fprintf(stderr, "idft-tb: FAIL, cannot open %s\n", path.c_str());
        std::exit(1);
    }
    std::deque<User> users;
    std::string word;
    while (file >> word) {
        if (word != "user") {
            std::fprintf(stderr, "idft-tb: FAIL, unparsed expected entry: %s\n", word.c_str());
            std::exit(1);
        }
        User u;
        file >> u.tag >> u.size >> u.symbol;
        u.i.resize(u.size);
        u.q.resize(u.size);
        for (int n = 0; n < u.size; ++n) file >> u.i[n] >> u.q[n];
        if (!file) {
            std::fprintf(stderr, "idft-tb: FAIL, expected file ends inside user %d\n", u.tag);
            std::exit(1);
        }
        users.push_back(u);
    }
    return users;
}

int32_t field18(const VlWide<5> &wide, int low) {
    uint32_t value = 0;
    for (int b = 0; b < 18; ++b) {
        int bit = low + b;
        value |= ((wide[bit / 32] >> (bit % 32)) & 1u) << b;
    }
    return (value & 0x20000u) ? static_cast<int32_t>(value) - 0x40000 : static_cast<int32_t>(value);
}

}  // namespace

int main(int argc, char **argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    if (argc < 3) {
        std::fprintf(stderr, "usage: %s stimulus.txt expected.txt\n", argv[0]);
        return 1;
    }
    std::vector<Command> commands = read_stimulus(argv[1]);
    std::deque<User> expected = read_expected(argv[2]);
    auto top = std::make_unique<Vidft_engine>(context.get());

    uint64_t cycle = 0;
    auto tick = [&]() {
        top->clk = 1;
        top->eval();
        top->clk = 0;
        top->eval();
        ++cycle;
    };

    top->clk = 0;
    top->rst_n = 0;
    top->open_valid = 0;
    top->sample_valid = 0;
    top->close_valid = 0;
    top->eval();
    for (int n = 0; n < 10; ++n) tick();
    top->rst_n = 1;
    top->eval();
    tick();

    // users leave by tag, a younger one may overtake an older one, and the
    // beats of at most two users may interleave
    std::list<User> closed;
    std::map<int, std::list<User>::iterator> active;
    size_t next = 0;
    bool open_shown = false;
    uint64_t origin = cycle;
    uint64_t last_progress = cycle;
    size_t overtakes = 0;
    uint64_t phase_first_close = 0;
    uint64_t phase_samples = 0;
    int phase_users = 0;
    std::string phase = "none";
    size_t users_done = 0;
    int mismatched_users = 0;
    uint64_t late_cycles = 0;
    std::map<int, uint64_t> symbol_last_sample, symbol_last_result;
    std::map<int, int> symbol_users, symbol_samples;

    auto end_phase = [&]() {
        if (phase == "mixed" && phase_users > 0) {
            std::printf("idft-tb: mixed phase, %d kept users, %llu samples, %llu cycles from first close to last result,"
                        " input behind the link pace for %llu cycles\n",
                        phase_users, static_cast<unsigned long long>(phase_samples),
                        static_cast<unsigned long long>(cycle - phase_first_close),
                        static_cast<unsigned long long>(late_cycles));
        }
    };

    while (true) {
        bool presenting = false;
        const Command *c = next < commands.size() ? &commands[next] : nullptr;

        while (c && (c->kind == Kind::Phase || c->kind == Kind::Origin || c->kind == Kind::SymbolEnd ||
                     (c->kind == Kind::At && cycle - origin >= static_cast<uint64_t>(c->value)))) {
            if (c->kind == Kind::Phase) {
                end_phase();
    for (const auto &[symbol, done] : symbol_last_result) {
        uint64_t end = symbol_last_sample.count(symbol) ? symbol_last_sample[symbol] : 0;
        std::printf("idft-tb: symbol %d, %d kept users, %d samples, last result at %lld cycles from the end of the payload\n", symbol,
                    symbol_users[symbol], symbol_samples[symbol], static_cast<long long>(done) - static_cast<long long>(end));
    }
                phase = c->text;
                phase_first_close = 0;
                phase_samples = 0;
                phase_users = 0;
            } else if (c->kind == Kind::Origin) {
                origin = cycle;
            } else if (c->kind == Kind::SymbolEnd) {
                symbol_last_sample[static_cast<int>(c->value)] = cycle;
            }
            ++next;
            c = next < commands.size() ? &commands[next] : nullptr;
        }

        if (!c && closed.empty()) {
            if (!expected.empty()) {
                std::fprintf(stderr, "idft-tb: FAIL, stimulus ends with %zu expected users unclosed\n", expected.size());
                return 1;
            }
            break;
        }

        if (c && c->kind == Kind::Drain && closed.empty()) {
            ++next;
            continue;
        }

        top->open_valid = 0;
        top->sample_valid = 0;
        top->close_valid = 0;
        if (c) {
            switch (c->kind) {
            case Kind::Open:
                if (!open_shown) {
                    top->open_valid = 1;
                    top->open_stream = c->stream;
                    top->open_size = c->value;
                }
                presenting = true;
                break;
            case Kind::Sample:
                top->sample_valid = 1;
                top->sample_stream = c->stream;
                top->sample_data = c->data;
                presenting = true;
                break;
            case Kind::Close:
                top->close_valid = 1;
                top->close_stream = c->stream;
                top->close_keep = c->keep;
                top->close_tag = c->tag;
                presenting = true;
                break;
            default:
                break;
            }
        }
        top->eval();

        // an open is shown for one cycle and answered two cycles later, and a refused open is shown again
        bool fired = presenting &&
                     ((c->kind == Kind::Open && open_shown && top->open_done && top->open_accepted) ||
                      (c->kind == Kind::Sample && top->sample_ready) || (c->kind == Kind::Close && top->close_ready));
        if (c && c->kind == Kind::Open)
            open_shown = !open_shown || !top->open_done;

        // result monitor
        if (top->result_valid) {
            last_progress = cycle;
            int tag = static_cast<int>(top->result_tag);
            if (top->result_first) {
                auto found = closed.end();
                for (auto it = closed.begin(); it != closed.end(); ++it)
                    if (it->tag == tag && !it->started) {
                        found = it;
                        break;
                    }
                if (active.count(tag) || found == closed.end()) {
                    fail("first beat of tag " + std::to_string(tag) + " with no closed user of that tag waiting");
                } else {
                    for (auto it = closed.begin(); it != found; ++it)
                        if (!it->started) {
                            ++overtakes;
                            break;
                        }
                    found->started = true;
                    found->first_result = cycle;
                    active[tag] = found;
                    if (active.size() > 2) fail("beats of more than two users interleave");
                }
            }
            auto where = active.find(tag);
            if (where == active.end()) {
                if (!top->result_first) fail("result beat of tag " + std::to_string(tag) + " with no user started");
            } else {
                User &u = *where->second;
                int beats = u.size / 4;
                if (!top->result_first && u.beat == 0)
                    fail("result_first missing at beat 0 of tag " + std::to_string(tag));
                if (top->result_last != (u.beat == beats - 1))
                    fail("result_last wrong at beat " + std::to_string(u.beat) + " of tag " + std::to_string(tag));
                for (int k = 0; k < 4; ++k) {
                    int n = 4 * u.beat + k;
                    int32_t i = field18(top->result_data, 36 * k + 18);
                    int32_t q = field18(top->result_data, 36 * k);
                    if ((i != u.i[n] || q != u.q[n]) && ++u.mismatches <= 3)
                        std::fprintf(stderr, "idft-tb: size %d tag %d sample %d: got (%d, %d), expected (%d, %d)\n",
                                     u.size, u.tag, n, i, q, u.i[n], u.q[n]);
                }
                if (++u.beat == beats) {
                    if (u.mismatches) {
                        ++mismatched_users;
                        std::fprintf(stderr, "idft-tb: size %d tag %d in phase %s: %d of %d samples differ\n", u.size,
                                     u.tag, phase.c_str(), u.mismatches, u.size);
                    }
                    if (phase == "single")
                        std::printf("idft-tb: size %4d, close to first beat %6llu cycles, to last beat %6llu cycles\n",
                                    u.size, static_cast<unsigned long long>(u.first_result - u.closed_at),
                                    static_cast<unsigned long long>(cycle - u.closed_at));
                    if (u.symbol >= 0) {
                        symbol_last_result[u.symbol] = std::max(symbol_last_result[u.symbol], cycle);
                        ++symbol_users[u.symbol];
                        symbol_samples[u.symbol] += u.size;
                    }
                    closed.erase(where->second);
                    active.erase(where);
                    ++users_done;
                }
            }
        }

        if (presenting && !fired && phase == "mixed") ++late_cycles;

        if (fired) {
            last_progress = cycle;
            if (c->kind == Kind::Sample) ++phase_samples;
            if (c->kind == Kind::Close && c->keep) {
                if (expected.empty() || expected.front().tag != c->tag) {
                    std::fprintf(stderr, "idft-tb: FAIL, stimulus and expected files disagree at tag %d\n", c->tag);
                    return 1;
                }
                if (phase_first_close == 0) phase_first_close = cycle;
                ++phase_users;
                closed.push_back(expected.front());
                closed.back().closed_at = cycle;
                expected.pop_front();
            }
            ++next;
        }

        tick();
        if (cycle - last_progress > kIdleLimit) {
            std::fprintf(stderr, "idft-tb: FAIL, timeout: no transfer or result for %llu cycles (%zu users outstanding)\n",
                         static_cast<unsigned long long>(kIdleLimit), closed.size());
            return 1;
        }
    }
    end_phase();
    for (const auto &[symbol, done] : symbol_last_result) {
        uint64_t end = symbol_last_sample.count(symbol) ? symbol_last_sample[symbol] : 0;
        std::printf("idft-tb: symbol %d, %d kept users, %d samples, last result at %lld cycles from the end of the payload\n", symbol,
                    symbol_users[symbol], symbol_samples[symbol], static_cast<long long>(done) - static_cast<long long>(end));
    }

    // discarded users must never come out
    top->open_valid = 0;
    top->sample_valid = 0;
    top->close_valid = 0;
    for (int n = 0; n < 20000; ++n) {
        top->eval();
        if (top->result_valid) {
            fail("extra result beat after the last kept user (tag " + std::to_string(top->result_tag) + ")");
            break;
        }
        tick();
    }

    top->final();
    if (errors || mismatched_users) {
        std::printf("idft-tb: FAIL, %d users with wrong samples, %d protocol errors\n", mismatched_users, errors);
        return 1;
    }
    std::printf("idft-tb: PASS, %zu kept users bit-exact in %llu cycles, %zu left before an older user\n",
                users_done, static_cast<unsigned long long>(cycle), overtakes);
    return 0;
}
