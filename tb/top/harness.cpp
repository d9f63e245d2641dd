#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <fstream>
#include <memory>
#include <sstream>
#include <string>
#include <utility>
#include <vector>

#include "Vtop.h"
#include "verilated.h"

static const uint64_t NEVER = ~uint64_t(0);
static const uint64_t IDLE_WORD = 0xAAAAAAAAAAAAull;
static const uint64_t OUTPUT_SYNC = 0xF6284D3CA7B1ull;
static const int SYNC_INTERVAL = 1024;
static const int BITS_PER_FRAME = 7200 * 4;
static const int LAST_SAMPLE_WORD = 6558;

struct Options {
    std::string case_dir;
    std::string out_dir;
    double drift_ppm = -300.0;
    double wander_ppm = 100.0;
    double wander_period_us = 80.0;
    double lead_us = 20.0;
    double tail_us = 150.0;
    double spi_period_ns = 100.0;
    bool spi = true;
    long corrupt_word = -1;
};

// a write frame is command, address and data, msb first, and a read frame has
// one turnaround byte between the address and the data
static const uint8_t SPI_WRITE = 0x02;
static const uint8_t SPI_READ = 0x03;

// a triggered access clocks in every bit but the last and holds sck low
// until its event, so the write lands a fixed few ctrl_clk cycles after it
// a bench trigger waits for the wrapper to signal the toggle of an event's
// source flop, so that the write meets the event in one ctrl_clk cycle
enum TriggerKind { NO_TRIGGER, INPUT_WORD, OUTPUT_SEGMENT, BENCH_EVENT };

struct Trigger {
    TriggerKind kind = NO_TRIGGER;
    int event = 0;
    long word = 0;
    int symbol = 0;
    int stream = 0;
    int count = 0;
};

struct SpiAccess {
    double at_us;
    bool write;
    uint32_t address;
    uint32_t data;
    bool final;
    Trigger trigger;
    double first_sck_us = -1.0;
};

// a stop can end with idle bits slipped in ahead of the next data bit and
// with a new frequency offset, as when the sender's clock comes back
struct ClockStop {
    long position;
    double length_us;
    long slipped_bits;
    bool retuned;
    double offset_ppm;
};

struct Case {
    std::vector<uint16_t> bits;
    int frames = 0;
    int expected_packets = 0;
    std::vector<SpiAccess> spi;
    std::deque<ClockStop> stops;
    std::vector<std::string> plusargs;
    bool record_tx = false;
    double reset_at_us = -1.0;
    double reset_length_us = 0.0;
    std::deque<std::pair<uint64_t, uint64_t>> pulses;
};

static void fail(const std::string& message) {
    fprintf(stderr, "harness: %s\n", message.c_str());
    exit(2);
}

static Case read_case(const std::string& folder) {
    Case c;
    std::ifstream bits(folder + "/rx_bits.hex");
    if (!bits) fail("cannot open " + folder + "/rx_bits.hex");
    std::string line;
    while (std::getline(bits, line)) {
        if (line.empty() || line[0] == '/' || line[0] == '#') continue;
        c.bits.push_back(uint16_t(strtoul(line.c_str(), nullptr, 16)));
    }
    if (c.bits.size() % BITS_PER_FRAME)
        fail("rx_bits.hex does not hold whole frames");
    c.frames = int(c.bits.size() / BITS_PER_FRAME);

    std::ifstream setup(folder + "/case.txt");
    if (!setup) fail("cannot open " + folder + "/case.txt");
    while (std::getline(setup, line)) {
        std::istringstream fields(line);
        std::string key;
        fields >> key;
        if (key.empty() || key[0] == '#') continue;
        if (key == "packets") {
            fields >> c.expected_packets;
        } else if (key == "plusarg") {
            std::string value;
            fields >> value;
            if (value.empty() || value[0] != '+') fail("bad plusarg line: " + line);
            c.plusargs.push_back(value);
        } else if (key == "record_tx") {
            c.record_tx = true;
        } else if (key == "reset_pin") {
            fields >> c.reset_at_us >> c.reset_length_us;
            if (c.reset_at_us <= 0.0 || c.reset_length_us <= 0.0) fail("bad reset_pin line: " + line);
        } else if (key == "reset_pulse") {
            double at_us = 0.0, length_us = 0.0;
            if (!(fields >> at_us >> length_us) || at_us <= 0.0 || length_us <= 0.0)
                fail("bad reset_pulse line: " + line);
            if (!c.pulses.empty() && uint64_t(llround(at_us * 1e6)) <= c.pulses.back().first)
                fail("reset_pulse lines out of order: " + line);
            c.pulses.emplace_back(uint64_t(llround(at_us * 1e6)), uint64_t(llround(length_us * 1e6)));
        } else if (key == "clock_stop") {
            ClockStop stop{};
            if (!(fields >> stop.position >> stop.length_us) || stop.length_us <= 0.0)
                fail("bad clock_stop line: " + line);
            if (fields >> stop.slipped_bits) {
                if (!(fields >> stop.offset_ppm) || stop.slipped_bits < 0) fail("bad clock_stop line: " + line);
                stop.retuned = true;
            }
            c.stops.push_back(stop);
        } else if (key == "spi") {
            SpiAccess a{};
            std::string when, kind;
            fields >> when >> kind >> std::hex >> a.address;
            a.final = when == "end";
            a.at_us = 0.0;
            if (when.rfind("input:", 0) == 0) {
                long frame = 0, word = 0;
                if (sscanf(when.c_str(), "input:%ld:%ld", &frame, &word) != 2) fail("bad trigger " + when);
                a.trigger.kind = INPUT_WORD;
                a.trigger.word = frame * (BITS_PER_FRAME / 4) + word;
            } else if (when.rfind("bench:", 0) == 0) {
                a.trigger.kind = BENCH_EVENT;
                if (sscanf(when.c_str(), "bench:%d", &a.trigger.event) != 1 || a.trigger.event < 1
                    || a.trigger.event > 7)
                    fail("bad trigger " + when);
            } else if (when.rfind("segment:", 0) == 0) {
                Trigger& t = a.trigger;
                if (sscanf(when.c_str(), "segment:%d:%d:%d", &t.symbol, &t.stream, &t.count) != 3
                    || t.symbol < 0 || t.symbol > 255 || t.stream < 0 || t.stream > 7)
                    fail("bad trigger " + when);
                t.kind = OUTPUT_SEGMENT;
            } else if (when.rfind("cs:", 0) == 0) {
                // spi_cs_n falls at the first time and SCK first rises at the second
                double fall_us = 0.0;
                if (sscanf(when.c_str(), "cs:%lf:%lf", &fall_us, &a.first_sck_us) != 2 || fall_us <= 0.0
                    || a.first_sck_us <= fall_us)
                    fail("bad timing " + when);
                a.at_us = fall_us;
            } else if (!a.final && when != "next") {
                a.at_us = atof(when.c_str());
            }
            a.write = kind == "write";
            if (a.write) fields >> std::hex >> a.data;
            c.spi.push_back(a);
        }
    }
    return c;
}

// forwarded clock with an offset and a triangular wander against ref_clk
struct RxClock {
    double period_ps;
    double offset;
    double wander;
    double wander_period_ps;
    double next_edge = 0.0;
    long edge = 0;

    RxClock(const Options& o)
        : period_ps(1e6 / 300.0), offset(o.drift_ppm * 1e-6), wander(o.wander_ppm * 1e-6),
          wander_period_ps(o.wander_period_us * 1e6) {}

    double half_period(double t) const {
        double phase = fmod(t / wander_period_ps, 1.0);
        double triangle = phase < 0.5 ? 4.0 * phase - 1.0 : 3.0 - 4.0 * phase;
        return 0.5 * period_ps * (1.0 + offset + wander * triangle);
    }
};

struct SpiMaster {
    std::deque<SpiAccess> queue;
    std::vector<uint8_t> out;
    std::vector<int> in;
    int bit = -1;
    bool high = false;
    SpiAccess current{};
    uint64_t next = NEVER;
    uint64_t half_ps;
    bool holding = false;
    FILE* log;

    bool busy() const { return bit >= 0; }

    void start(const SpiAccess& a, uint64_t now) {
        current = a;
        if (a.write)
            out = {SPI_WRITE, uint8_t(a.address >> 8), uint8_t(a.address), uint8_t(a.data >> 24),
                   uint8_t(a.data >> 16), uint8_t(a.data >> 8), uint8_t(a.data)};
        else
            out = {SPI_READ, uint8_t(a.address >> 8), uint8_t(a.address), 0, 0, 0, 0, 0};
        in.clear();
        bit = 0;
        high = false;
        next = now + half_ps;
    }

    // mode 0, so mosi changes while sck is low and both sides sample on the rising edge
    void step(Vtop* top, uint64_t now) {
        int total = int(out.size()) * 8;
        if (bit == 0 && !high && top->spi_cs_n) {
            top->spi_cs_n = 0;
            top->spi_mosi = (out[0] >> 7) & 1;
            next = current.first_sck_us < 0.0 ? now + half_ps : uint64_t(llround(current.first_sck_us * 1e6));
            return;
        }
        if (bit < total) {
            if (!high && bit == total - 1 && current.trigger.kind != NO_TRIGGER && !holding) {
                holding = true;
                next = NEVER;
                if (current.trigger.kind == BENCH_EVENT) top->bench_wait = current.trigger.event;
                return;
            }
            if (!high) {
                holding = false;
                top->spi_sck = 1;
                in.push_back(top->spi_miso & 1);
                high = true;
            } else {
                top->spi_sck = 0;
                high = false;
                bit++;
                if (bit < total) top->spi_mosi = (out[bit / 8] >> (7 - bit % 8)) & 1;
            }
            next = now + half_ps;
            return;
        }
        top->spi_cs_n = 1;
        top->spi_mosi = 0;
        uint32_t data = 0;
        for (int k = total - 32; k < total; k++) data = (data << 1) | uint32_t(in[k]);
        fprintf(log, "spi %s %04x %08x %llu\n", current.write ? "write" : "read", current.address,
                current.write ? current.data : data, (unsigned long long)now);
        bit = -1;
        next = now + 4 * half_ps;
    }
};

// output link words, locked to the first sync word
struct LinkMonitor {
    uint64_t shift[12] = {0};
    long bits = 0;
    int phase = -1;
    long words = 0;
    long origin = -1;
    int segment_left = 0;
    bool segment_last = false;
    int packets = 0;
    uint64_t last_busy_ps = 0;
    long slips = 0;
    long regrids = 0;
    long corrupt_word = -1;
    std::vector<int> segment_count = std::vector<int>(256 * 8, 0);
    FILE* out;

    uint64_t assemble() const {
        uint64_t word = 0;
        for (int p = 0; p < 12; p++) word |= (shift[p] & 0xF) << (4 * p);
        return word;
    }

    void sample(unsigned data, uint64_t now) {
        for (int p = 0; p < 12; p++) shift[p] = (shift[p] << 1) | ((data >> p) & 1);
        bits++;
        uint64_t word = assemble();
        if (phase < 0) {
            if (word == OUTPUT_SYNC) phase = int(bits % 4);
            else return;
        } else if (bits % 4 != phase) {
            if (word == OUTPUT_SYNC) slips++;
            return;
        }
        if (words == corrupt_word) word ^= 1;
        fprintf(out, "%llu %012llx\n", (unsigned long long)now, (unsigned long long)word);
        track(word, now);
        words++;
    }

    // a sync slot without the sync word means the transmitter restarted its
    // grid, so the segment in progress is abandoned and the next sync word found
    void track(uint64_t word, uint64_t now) {
        if (origin >= 0 && (words - origin) % SYNC_INTERVAL == 0) {
            if (word == OUTPUT_SYNC) return;
            origin = -1;
            segment_left = 0;
            regrids++;
        }
        if (origin < 0) {
            if (word == OUTPUT_SYNC) origin = words;
            return;
        }
        if (segment_left) {
            last_busy_ps = now;
            if (--segment_left == 0 && segment_last) packets++;
            return;
        }
        if ((word >> 40) == 0x5E) {
            segment_left = int((word >> 16) & 0x7F);
            segment_last = (word >> 23) & 1;
            last_busy_ps = now;
            segment_count[((word >> 25) & 0xFF) * 8 + ((word >> 37) & 7)]++;
        }
    }
};

static Options parse(int argc, char** argv) {
    Options o;
    for (int k = 1; k < argc; k++) {
        std::string a = argv[k];
        auto value = [&]() -> std::string {
            if (k + 1 >= argc) fail("missing value for " + a);
            return argv[++k];
        };
        if (a == "--case") o.case_dir = value();
        else if (a == "--out") o.out_dir = value();
        else if (a == "--drift-ppm") o.drift_ppm = atof(value().c_str());
        else if (a == "--wander-ppm") o.wander_ppm = atof(value().c_str());
        else if (a == "--lead-us") o.lead_us = atof(value().c_str());
        else if (a == "--tail-us") o.tail_us = atof(value().c_str());
        else if (a == "--no-spi") o.spi = false;
        else if (a == "--corrupt-word") o.corrupt_word = atol(value().c_str());
        else if (a[0] == '+') continue;
        else fail("unknown option " + a);
    }
    if (o.case_dir.empty() || o.out_dir.empty()) fail("--case and --out are required");
    return o;
}

int main(int argc, char** argv) {
    Options options = parse(argc, argv);
    Case stimulus = read_case(options.case_dir);

    // bench options of the case go to the model as plusargs
    std::vector<std::string> arguments(argv, argv + argc);
    arguments.insert(arguments.end(), stimulus.plusargs.begin(), stimulus.plusargs.end());
    if (stimulus.record_tx) arguments.push_back("+tx_record=" + options.out_dir + "/tx_record.txt");
    arguments.push_back("+bench_log=" + options.out_dir + "/bench.txt");
    std::vector<const char*> pointers;
    for (const std::string& a : arguments) pointers.push_back(a.c_str());

    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(int(pointers.size()), pointers.data());
    auto top = std::make_unique<Vtop>(context.get());

    FILE* link = fopen((options.out_dir + "/link.txt").c_str(), "w");
    FILE* events = fopen((options.out_dir + "/events.txt").c_str(), "w");
    if (!link || !events) fail("cannot write to " + options.out_dir);

    LinkMonitor monitor;
    monitor.out = link;
    monitor.corrupt_word = options.corrupt_word;
    SpiMaster spi;
    spi.log = events;
    spi.half_ps = uint64_t(options.spi_period_ns * 500.0);
    std::vector<SpiAccess> final_reads;
    for (const SpiAccess& a : stimulus.spi) {
        if (!options.spi) break;
        if (a.final) final_reads.push_back(a);
        else spi.queue.push_back(a);
    }

    // a frame timed by its spi_cs_n edge starts half an SCK period ahead of it
    for (SpiAccess& a : spi.queue)
        if (a.first_sck_us >= 0.0) a.at_us -= spi.half_ps * 1e-6;

    // pins at rest
    top->ref_clk = 0;
    top->reset_n = 0;
    top->spi_sck = 0;
    top->spi_cs_n = 1;
    top->spi_mosi = 0;
    top->rx_clk = 0;
    top->rx_data = 0xAAA;
    top->bench_wait = 0;
    context->time(0);
    top->eval();

    // idle lead-in, frames, idle
    RxClock rx(options);
    long lead_bits = long(options.lead_us * 600.0) & ~3L;
    long frame_bits = long(stimulus.bits.size());
    long data_bit = 0;
    long slipped_bits = 0;
    rx.next_edge = rx.half_period(0);
    uint64_t next_data = uint64_t(llround(rx.next_edge / 2));
    std::vector<uint64_t> frame_end(stimulus.frames, 0);

    uint64_t next_ref = 5000;
    uint64_t release = 1000000;
    uint64_t pin_low = stimulus.reset_at_us > 0 ? uint64_t(stimulus.reset_at_us * 1e6) : NEVER;
    uint64_t pulse_low = stimulus.pulses.empty() ? NEVER : stimulus.pulses.front().first;
    uint64_t stop = NEVER;
    uint64_t last_input_ps = 0;
    bool finishing = false;
    unsigned last_tx_clk = top->tx_clk;
    unsigned last_irq_n = top->irq_n;

    while (!context->gotFinish()) {
        uint64_t t_model = top->eventsPending() ? top->nextTimeSlot() : NEVER;
        uint64_t t_next = std::min({t_model, next_ref, uint64_t(llround(rx.next_edge)), next_data,
                                    release, pin_low, pulse_low, spi.next, stop});
        if (t_next == NEVER) fail("nothing left to simulate");
        context->time(t_next);
        uint64_t now = t_next;
        if (now == stop) break;

        if (now == next_ref) {
            top->ref_clk ^= 1;
            next_ref += 5000;
        }
        if (now == release) {
            top->reset_n = 1;
            release = NEVER;
        }
        if (now == pin_low) {
            top->reset_n = 0;
            pin_low = NEVER;
            release = now + uint64_t(stimulus.reset_length_us * 1e6);
            fprintf(events, "reset_pin %llu %llu\n", (unsigned long long)now, (unsigned long long)release);
        }
        if (now == pulse_low) {
            top->reset_n = 0;
            release = now + stimulus.pulses.front().second;
            fprintf(events, "reset_pin %llu %llu\n", (unsigned long long)now, (unsigned long long)release);
            stimulus.pulses.pop_front();
            pulse_low = stimulus.pulses.empty() ? NEVER : stimulus.pulses.front().first;
        }
        // data changes midway between clock edges
        if (now == uint64_t(llround(rx.next_edge))) {
            double half = rx.half_period(rx.next_edge);
            top->rx_clk ^= 1;
            rx.edge++;
            next_data = uint64_t(llround(rx.next_edge + half / 2));
            rx.next_edge += half;

            // a stop holds the clock and the next bit on the pins
            if (!stimulus.stops.empty() && data_bit - lead_bits >= stimulus.stops.front().position) {
                const ClockStop& held = stimulus.stops.front();
                double length_ps = held.length_us * 1e6;
                rx.next_edge += length_ps;
                if (held.retuned) {
                    slipped_bits = held.slipped_bits;
                    rx.offset = held.offset_ppm * 1e-6;
                }
                fprintf(events, "clock_stop %llu %.0f %ld %.0f\n", (unsigned long long)now, length_ps,
                        held.slipped_bits, rx.offset * 1e6);
                stimulus.stops.pop_front();
            }
        }
        if (now == next_data && slipped_bits > 0) {
            top->rx_data = 0xFFF * (slipped_bits & 1);
            slipped_bits--;
            next_data = NEVER;
        } else if (now == next_data) {
            long position = data_bit - lead_bits;
            uint16_t value = 0xFFF * ((data_bit & 1) == 0);
            if (position >= 0 && position < frame_bits) value = stimulus.bits[position];
            top->rx_data = value;
            if (position >= 0 && position < frame_bits) {
                long frame = position / BITS_PER_FRAME;
                if (position % BITS_PER_FRAME == 0)
                    fprintf(events, "frame %ld start %llu\n", frame, (unsigned long long)now);
                if (position % BITS_PER_FRAME == (LAST_SAMPLE_WORD + 1) * 4 - 1) {
                    frame_end[frame] = now + uint64_t(rx.half_period(now));
                    fprintf(events, "frame %ld end %llu\n", frame, (unsigned long long)frame_end[frame]);
                    last_input_ps = frame_end[frame];
                }
            }
            data_bit++;
            next_data = NEVER;
        }

        if (spi.holding && spi.next == NEVER) {
            const Trigger& t = spi.current.trigger;
            bool fired = t.kind == INPUT_WORD ? data_bit - lead_bits >= 4 * t.word
                : t.kind == BENCH_EVENT ? false
                : monitor.segment_count[t.symbol * 8 + t.stream] > t.count;
            if (fired || finishing) {
                fprintf(events, "trigger %s %llu\n", fired ? "fired" : "missed", (unsigned long long)now);
                spi.next = now + 1;
                top->bench_wait = 0;
            }
        }
        if (now == spi.next) {
            spi.next = NEVER;
            if (spi.busy()) spi.step(top.get(), now);
        }
        if (!spi.busy() && spi.next == NEVER && !spi.queue.empty()) {
            double at_ps = finishing ? 0.0 : spi.queue.front().at_us * 1e6;
            if (now >= at_ps) {
                spi.start(spi.queue.front(), now);
                spi.queue.pop_front();
            } else {
                spi.next = uint64_t(std::ceil(at_ps));
            }
        }

        top->eval();

        // the last SCK edge goes out at once, ahead of the next ctrl_clk edge
        if (spi.holding && spi.next == NEVER && spi.current.trigger.kind == BENCH_EVENT
            && top->bench_release) {
            fprintf(events, "trigger fired %llu\n", (unsigned long long)now);
            spi.next = now + 1;
            top->bench_wait = 0;
        }

        if (top->irq_n != last_irq_n) {
            last_irq_n = top->irq_n;
            fprintf(events, "irq %d %llu\n", int(last_irq_n), (unsigned long long)now);
        }

        if (top->tx_clk != last_tx_clk) {
            last_tx_clk = top->tx_clk;
            monitor.sample(top->tx_data, now);
        }

        // stop once every packet is out and the final reads are done, or at the time-out
        bool input_done = data_bit - lead_bits >= frame_bits;
        bool all_packets = monitor.packets >= stimulus.expected_packets;
        uint64_t deadline = last_input_ps + uint64_t(options.tail_us * 1e6);
        if (input_done && !finishing && (all_packets || now >= deadline)) {
            finishing = true;
            for (const SpiAccess& a : final_reads) spi.queue.push_back(a);
            if (spi.next == NEVER && !spi.busy()) spi.next = now + 1;
        }
        if (finishing && stop == NEVER && spi.queue.empty() && !spi.busy()) stop = now + 200000;
    }

    fprintf(events, "packets %d\n", monitor.packets);
    fprintf(events, "words %ld\n", monitor.words);
    fprintf(events, "slips %ld\n", monitor.slips);
    fprintf(events, "regrids %ld\n", monitor.regrids);
    fprintf(events, "rx_edges %ld\n", rx.edge);
    fprintf(events, "stop %llu\n", (unsigned long long)context->time());
    fclose(link);
    fclose(events);
    top->final();
    printf("harness: %d frames, %d packets seen of %d, %ld link words, stop at %.1f us\n",
           stimulus.frames, monitor.packets, stimulus.expected_packets, monitor.words,
           context->time() * 1e-6);
    return 0;
}
